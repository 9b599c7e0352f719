# release 1.1 is an eco on the 1.0 layout. The patches in eco/ are applied to a
# copy of the project under the build folder, and the copy's own make builds and
# tests the patched design there; the committed RTL and scripts stay those of 1.0
ECO_NAME = eco1
ECO_DIR = $(BUILD)/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BUILD = $(abspath $(ECO_DIR))
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_BUILD)

# every file that builds or tests the design; documents and records stay out,
# so that editing them does not make a new copy
ECO_LEFT_OUT = build .git doc runs README.rst
ECO_COPIED = $(shell find . $(foreach name,$(ECO_LEFT_OUT),-path ./$(name) -prune -o) -type f -print | LC_ALL=C sort)

.PHONY: eco-src eco-synth eco-bench eco-rate-switch eco-rate-switch-case eco-rate-switch-release eco-rate-switch-netlist \
  eco-mutant-cases eco-grant-bound

$(ECO_DIR)/src.sha: FORCE
	$(call stamp,$(ECO_COPIED),)

$(ECO_SRC)/patched: $(ECO_DIR)/src.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "eco: applied $$patch"; \
	done
	@touch $@

# the design as sign-off reads it, with the patched files in place of the committed ones
$(ECO_DIR)/design.json: $(ECO_SRC)/patched
	@sed -E 's#"(rtl|tb|model|macros)/#"$(ECO_DIR)/src/\1/#g' $(ECO_SRC)/design.json > $@

eco-src: $(ECO_SRC)/patched $(ECO_DIR)/design.json

# synthesis of the patched RTL, with the settings of 1.0
eco-synth: eco-src
	@$(ECO_MAKE) synth

# the testbench and the rate switch on the patched RTL
eco-bench: eco-src
	@$(ECO_MAKE) bench

eco-rate-switch: eco-src
	@$(ECO_MAKE) rate-switch

eco-rate-switch-case: eco-src
	@$(ECO_MAKE) rate-switch-case

# the tests of the patched testbench on the committed RTL of release 1.0, which must fail on exactly the
# listed checks
eco-rate-switch-release: eco-src
	@$(ECO_MAKE) rate-switch-release RATE_SWITCH_RELEASE_RTL="$(abspath $(RTL_FILES))"

# the rate switch on the final netlist of the eco
eco-rate-switch-netlist: eco-src eco-final
	@$(ECO_MAKE) rate-switch-netlist RATE_SWITCH_NETLIST=$(ECO_BUILD)/final/$(DESIGN_NAME).v

# the mutant cases and the grant bound on the patched RTL
eco-mutant-cases: eco-src
	@$(ECO_MAKE) mutant-cases

eco-grant-bound: eco-src
	@$(ECO_MAKE) grant-bound
