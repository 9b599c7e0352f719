# command lines of the equivalence of a layout netlist with its synthesized
# netlist and RTL (make r13-equiv), and of the changed points of the
# functional eco of release 1.1, which runs at commit 12858f1; included from
# scripts/r13.mk and scripts/eco_layout.mk

# the points whose function a patch changed, listed in $(1)/points.txt, with
# the registers that it adds in $(1)/registers.txt
# $(1): folder, $(2): 1.0 netlist, $(3): patched netlist
define run_netlist_changes
mkdir -p $(1) && env EQUIV_CLOCKS="$(EQUIV_CLOCKS)" tools/eco_changes.sh $(1) $(2) $(3) > $(1)/changes.log 2>&1 \
  || { cat $(1)/changes.log; exit 1; }
endef

# a layout database's netlist against a synthesized netlist and its RTL
# $(1): synthesized netlist, $(2): layout database, $(3): folder, $(4): synthesis
# stages, $(5): RTL files, $(6): include folders
define run_netlist_equivalence
@mkdir -p $(3)
@env NETLIST_IN=$(1) NETLIST_OUT=$(3)/synthesized.v \
  $(LAYOUT_TOOL) -no_init -no_splash -threads $(NUM_CORES) -exit -log $(3)/synthesized.log tools/equiv_synthesized.tcl > /dev/null
$(call equivalence_with_layout,$(3),$(2),$(4),$(5),$(6))
endef
