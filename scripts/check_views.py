#!/usr/bin/env python3
"""usage: check_views.py wrapper NETLIST DESIGN OUT
       check_views.py timing RUN NETLIST_FIGURES VIEW_FIGURES
       check_views.py layout LEF DEF
       check_views.py lef-pins LEF NEW_LEF"""

import re
import sys

# port groups, in the order of the report
GROUPS = [
    ("west inputs", r"ingress\d_data\[\d+\]|ingress\d_valid|ingress_slot"),
    ("west outputs", r"ingress\d_credit"),
    ("east outputs", r"egress\d_data\[\d+\]|egress\d_valid"),
    ("east inputs", r"egress\d_credit"),
    ("apb", r"apb_p\w+(\[\d+\])?"),
    ("scan", r"scan_(in|out)\[\d+\]"),
    ("resets", r"\w+_reset_n"),
    ("clock pins", r"clk_fast|clk_slow|apb_clk|scan_clk"),
]

# a figure agrees within this share of its size, or within this many ps; a
# capacitance within the share or 0.01 fF. The reset pins reach registers of
# several clocks, so their figures are no arc's size, and take the floor alone
SHARE = 0.01
FLOOR = 2.0
CAPACITANCE_FLOOR = 0.01


def fail(message):
    print("FAIL " + message)


def group_of(port):
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, port):
            return name
    sys.exit("check views: port %s is in no group" % port)


def wrapper(netlist, design, out):
    with open(netlist) as handle:
        text = handle.read()
    module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^\s*(wire|\w+\s+\\?\S+\s*\()" % re.escape(design), text,
                       re.M | re.S)
    if not module:
        sys.exit("check views: no module %s in %s" % (design, netlist))
    ports = [name.strip() for name in module.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module.group(2), re.M)
    if sorted(name for _, _, name in declarations) != sorted(ports):
        sys.exit("check views: the declarations of %s do not match its port list" % design)
    lines = ["module %s_top (%s);" % (design, ", ".join(ports))]
    for direction, width, name in declarations:
        lines.append("  %s %s%s;" % (direction, width + " " if width else "", name))
    lines.append("  %s u_se (%s);" % (design, ", ".join(".%s(%s)" % (name, name) for name in ports)))
    lines.append("endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("check views: wrapper of %d ports" % len(ports))


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit("check views: %s line %d does not parse: %s" % (path, number, line.rstrip()))
            port, quantity, value = fields
            figures[(port, quantity)] = None if value == "untimed" else float(value)
    if not figures:
        sys.exit("check views: no figures in %s" % path)
    return figures


def timing(run, netlist_path, view_path):
    netlist = read_figures(netlist_path)
    view = read_figures(view_path)
    failed = 0
    worst = {}
    compared = 0
    for key in sorted(set(netlist) | set(view)):
        port, quantity = key
        if key not in netlist or key not in view:
            fail("%s %s %s: in the %s only" % (run, port, quantity, "netlist" if key in netlist else "view"))
            failed += 1
            continue
        flat, model = netlist[key], view[key]
        if flat is None or model is None:
            if flat is not model:
                fail("%s %s %s: timed in the %s only" % (run, port, quantity, "netlist" if model is None else "view"))
                failed += 1
            continue
        compared += 1
        difference = model - flat
        kind = re.sub(r"_(rise|fall)$", "", quantity)
        slot = (group_of(port), kind)
        if kind == "capacitance":
            limit = max(CAPACITANCE_FLOOR, SHARE * abs(flat))
        elif slot[0] == "resets":
            limit = FLOOR
        else:
            limit = max(FLOOR, SHARE * abs(flat))
        if slot not in worst or abs(difference) > abs(worst[slot][0]):
            worst[slot] = (difference, port, quantity, flat, model, limit)
        if abs(difference) > limit:
            fail("%s %s %s: view %.2f, netlist %.2f, off by %.2f (limit %.2f)" % (
                run, port, quantity, model, flat, difference, limit))
            failed += 1
    order = [name for name, _ in GROUPS]
    for slot in sorted(worst, key=lambda slot: (order.index(slot[0]), slot[1])):
        difference, port, quantity, flat, model, limit = worst[slot]
        unit, digits = ("fF", 4) if slot[1] == "capacitance" else ("ps", 2)
        print("FIGURE %s %s %s: worst %+.*f %s at %s %s (view %.*f, netlist %.*f, limit %.*f)" % (
            run, slot[0], slot[1], digits, difference, unit, port, quantity, digits, model, digits, flat, digits, limit))
    untimed = sum(1 for key in netlist if netlist[key] is None)
    print("RESULT %s timing: %s, %d figures compared, %d untimed in both, %d outside the limits" % (
        run, "FAIL" if failed else "PASS", compared, untimed, failed))
    return 1 if failed else 0


def lef_macro(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S)
    if not macro:
        sys.exit("check views: no MACRO in %s" % path)
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        sys.exit("check views: no SIZE in %s" % path)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = set()
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                shapes.add((layer,) + tuple(round(float(value) * 1000) for value in words[1:5]))
            else:
                sys.exit("check views: pin %s of %s has a line that does not parse: %s" % (name, path, line))
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else None,
                      "shapes": shapes}
    obstructions = {}
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[0] == "RECT" and layer:
                obstructions[layer].append(tuple(round(float(value) * 1000) for value in words[1:5]))
            else:
                sys.exit("check views: an obstruction line of %s does not parse: %s" % (path, line))
    return {"width": round(float(size.group(1)) * 1000), "height": round(float(size.group(2)) * 1000),
            "pins": pins, "obstructions": obstructions}


def def_layout(path):
    die = None
    units = None
    pins = {}
    layers = set()
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                units = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif head in ("PINS", "NETS", "SPECIALNETS") and section is None:
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "PINS":
                if head == "-":
                    pin = {"name": words[1], "direction": None, "use": None, "rects": [], "origin": None}
                    pins[words[1]] = pin
                for keyword in ("DIRECTION", "USE"):
                    if keyword in words:
                        pin[keyword.lower()] = words[words.index(keyword) + 1]
                if "LAYER" in words:
                    numbers = [int(value) for value in re.findall(r"-?\d+", line.split("LAYER", 1)[1])]
                    pin["rects"].append((words[words.index("LAYER") + 1],) + tuple(numbers[-4:]))
                for keyword in ("FIXED", "PLACED"):
                    if keyword in words:
                        at = words.index(keyword)
                        pin["origin"] = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
            elif section in ("NETS", "SPECIALNETS"):
                for at, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        layers.add(words[at + 1])
    if die is None or units is None:
        sys.exit("check views: no DIEAREA or UNITS in %s" % path)
    scale = 1000 / units
    placed = {}
    for name, pin in pins.items():
        if pin["origin"] is None:
            sys.exit("check views: pin %s of %s is not placed" % (name, path))
        x, y, orient = pin["origin"]
        if orient != "N":
            sys.exit("check views: pin %s of %s has orientation %s, which the check does not read" % (name, path, orient))
        shapes = set()
        for layer, x1, y1, x2, y2 in pin["rects"]:
            shapes.add((layer, round((x + x1) * scale), round((y + y1) * scale), round((x + x2) * scale),
                        round((y + y2) * scale)))
        placed[name] = {"direction": pin["direction"], "use": pin["use"], "shapes": shapes}
    return {"die": tuple(round(value * scale) for value in die), "pins": placed, "layers": layers}


def side(shape, width, height):
    _, x1, y1, x2, y2 = shape
    sides = [name for name, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                        ("north", y2 >= height)) if touches]
    return sides[0] if len(sides) == 1 else "die" if not sides else "corner"


def pin_differences(label, first, second, first_name, second_name):
    """fails each pin that is missing from one view or differs in direction, use, layer or shape"""
    failed = 0
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            fail("%s pin %s: in the %s only" % (label, name, first_name if name in first else second_name))
            failed += 1
            continue
        ours, theirs = first[name], second[name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                fail("%s pin %s: %s %s in the %s, %s in the %s" % (label, name, field, ours[field], first_name,
                                                              theirs[field], second_name))
                failed += 1
        if ours["shapes"] != theirs["shapes"]:
            fail("%s pin %s: position or layer differs, %s %s, %s %s" % (
                label, name, first_name, describe(sorted(ours["shapes"] - theirs["shapes"])),
                second_name, describe(sorted(theirs["shapes"] - ours["shapes"]))))
            failed += 1
    return failed


def layout(lef_path, def_path):
    lef = lef_macro(lef_path)
    layout = def_layout(def_path)
    failed = 0
    x1, y1, x2, y2 = layout["die"]
    width, height = x2 - x1, y2 - y1
    if (x1, y1) != (0, 0):
        fail("layout: the die starts at (%d, %d) nm, not at the origin" % (x1, y1))
        failed += 1
    if (lef["width"], lef["height"]) != (width, height):
        fail("layout size: LEF %.3f by %.3f um, DEF %.3f by %.3f um" % (
            lef["width"] / 1000, lef["height"] / 1000, width / 1000, height / 1000))
        failed += 1
    print("FIGURE layout size: LEF %.3f by %.3f um, DEF %.3f by %.3f um" % (
        lef["width"] / 1000, lef["height"] / 1000, width / 1000, height / 1000))

    failed += pin_differences("layout", lef["pins"], layout["pins"], "LEF", "DEF")
    counts = {}
    for name in sorted(set(lef["pins"]) & set(layout["pins"])):
        for shape in layout["pins"][name]["shapes"]:
            key = (side(shape, width, height), shape[0])
            counts[key] = counts.get(key, 0) + 1
    for (edge, layer), count in sorted(counts.items()):
        print("FIGURE layout pins: %d shapes %s %s in both views" % (
            count, "over the die on" if edge == "die" else "on the %s edge on" % edge, layer))

    metals = {layer for layer in layout["layers"] if re.fullmatch(r"M\d+", layer)}
    metals |= {shape[0] for pin in layout["pins"].values() for shape in pin["shapes"]}
    blocked = {layer for layer in lef["obstructions"] if re.fullmatch(r"M\d+", layer)}
    for layer in sorted(metals | blocked):
        if layer not in blocked:
            fail("layout obstruction: the DEF has shapes on %s, which the LEF leaves open" % layer)
            failed += 1
        elif layer not in metals:
            fail("layout obstruction: the LEF blocks %s, which the DEF leaves empty" % layer)
            failed += 1
        elif not any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height
                     for rect in lef["obstructions"][layer]):
            fail("layout obstruction: %s is not blocked over the whole die" % layer)
            failed += 1
    others = sorted(set(lef["obstructions"]) - blocked)
    print("FIGURE layout obstructions: %s blocked over the die in the LEF and occupied in the DEF; "
          "%s blocked in the LEF, not compared" % (" ".join(sorted(metals & blocked, key=lambda name: int(name[1:]))),
                                                   " ".join(others) or "nothing else"))
    print("RESULT layout: %s, %d pins, %d differences" % ("FAIL" if failed else "PASS", len(layout["pins"]), failed))
    return 1 if failed else 0


def lef_pins(old_path, new_path):
    old = lef_macro(old_path)
    new = lef_macro(new_path)
    failed = 0
    if (old["width"], old["height"]) != (new["width"], new["height"]):
        fail("lef size: %.3f by %.3f um, now %.3f by %.3f um" % (
            old["width"] / 1000, old["height"] / 1000, new["width"] / 1000, new["height"] / 1000))
        failed += 1
    failed += pin_differences("lef", old["pins"], new["pins"], "first LEF", "second LEF")
    print("RESULT lef pins: %s, %d pins, %d differences" % ("FAIL" if failed else "PASS", len(new["pins"]), failed))
    return 1 if failed else 0


def describe(shapes):
    if not shapes:
        return "none"
    return "; ".join("%s (%.3f %.3f) (%.3f %.3f)" % (shape[0], shape[1] / 1000, shape[2] / 1000, shape[3] / 1000,
                                                      shape[4] / 1000) for shape in shapes)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    command, arguments = sys.argv[1], sys.argv[2:]
    if command == "wrapper" and len(arguments) == 3:
        wrapper(*arguments)
        return 0
    if command == "timing" and len(arguments) == 3:
        return timing(*arguments)
    if command == "layout" and len(arguments) == 2:
        return layout(*arguments)
    if command == "lef-pins" and len(arguments) == 2:
        return lef_pins(*arguments)
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
