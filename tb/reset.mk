# ==============================================================================
# reset.mk : reset pin release sweep and its fault runs
# ==============================================================================

RESET_BUILD      ?= $(BUILD)/reset
RESET_THREADS    ?= 2
RESET_TIMEOUT    ?= 300
RESET_RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RESET_MODELS     := tb/models/asap7_cells.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv \
                    tb/models/fakeregfile_128x64.sv
RESET_SWEEP      := +seed=1 +steps=32 +random=16
RESET_FOUR_STATE := +seed=1 +steps=8 +random=0
RESET_UNKNOWN    := +seed=1 +steps=1 +random=0

.PHONY: reset-release reset-release-fault FORCE
FORCE:

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------

# Verilator build; $(1) build folder, $(2) RTL root
define reset_verilate
	mkdir -p $(1); \
	verilator --binary --timing -j $(RESET_THREADS) --timescale 1ns/1fs \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split-cfuncs 1000 \
	  --Mdir $(1)/obj --top-module reset_release_tb -o reset_release_tb \
	  $(RESET_MODELS) $(addprefix $(2)/,$(RESET_RTL)) tb/reset_release_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# Icarus build, which keeps X and so sees an unknown synchronized reset;
# $(1) build folder, $(2) RTL root
define reset_icarus
	mkdir -p $(1); \
	iverilog -g2012 -o $(1)/sim.vvp -s reset_release_tb \
	  $(RESET_MODELS) $(addprefix $(2)/,$(RESET_RTL)) tb/reset_release_tb.sv \
	  > $(1)/compile.log 2>&1 || { grep -v 'sorry: constant selects' $(1)/compile.log | head -n 30; exit 1; }
endef

# Runs a bench into $(1)/run.log with its wall time; $(2) command. A crash or
# time-out leaves no closing line, and every judge below then fails.
define reset_run
	start=$$(date +%s); \
	timeout $(RESET_TIMEOUT) $(2) > $(1)/run.log.part 2>&1 && status=0 || status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit status $$status" >> $(1)/run.log.part; \
	mv $(1)/run.log.part $(1)/run.log; \
	grep -E '^(PASS|FAIL|INFO|FIGURE)|passed, .* failed$$|^run time' $(1)/run.log || true
endef

# $(1) log, $(2) name
define reset_judge
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(1) || { echo "$(2): FAIL, see $(1)"; exit 1; }; \
	echo "$(2): PASS"
endef

# ------------------------------------------------------------------------------
# RTL, two-state sweep and four-state pass
# ------------------------------------------------------------------------------

RESET_LOG            := $(RESET_BUILD)/rtl/run.log
RESET_FOUR_STATE_LOG := $(RESET_BUILD)/four_state/run.log

# Each run is redone when the content of a source changes, never for a date
# alone: it depends on a stamp that flow/stamp.sh rewrites only then. The
# stamps stand outside the run folders, which the builds recreate.
$(RESET_BUILD)/stamps/%.sha256: FORCE
	@flow/stamp.sh $@ "$(RESET_SWEEP) $(RESET_FOUR_STATE)" tb/reset_release_tb.sv $(RESET_RTL) $(RESET_MODELS) tb/reset.mk

$(RESET_LOG): $(RESET_BUILD)/stamps/rtl.sha256
	@$(call reset_verilate,$(@D),.)
	@echo "reset-release: Verilator, $(RESET_SWEEP)"
	@$(call reset_run,$(@D),$(@D)/obj/reset_release_tb $(RESET_SWEEP))

$(RESET_FOUR_STATE_LOG): $(RESET_BUILD)/stamps/four_state.sha256
	@$(call reset_icarus,$(@D),.)
	@echo "reset-release: Icarus, $(RESET_FOUR_STATE)"
	@$(call reset_run,$(@D),vvp -n $(@D)/sim.vvp $(RESET_FOUR_STATE))

reset-release: $(RESET_LOG) $(RESET_FOUR_STATE_LOG)
	@$(call reset_judge,$(RESET_LOG),reset-release two-state sweep)
	@$(call reset_judge,$(RESET_FOUR_STATE_LOG),reset-release four-state pass)

# ------------------------------------------------------------------------------
# Deliberate faults on a copy of the RTL
# ------------------------------------------------------------------------------

# Copies rtl/ and edits one of its files with a sed script; $(1) folder,
# $(2) file in rtl/, $(3) script
define reset_fault_copy
	rm -rf $(1); mkdir -p $(1); cp -r rtl $(1)/rtl; \
	sed -i '$(3)' $(1)/rtl/$(2); \
	if cmp -s rtl/$(2) $(1)/rtl/$(2); then \
	  echo "reset-release-fault: FAIL, the fault in $(1) did not apply"; exit 1; \
	fi; \
	diff rtl/$(2) $(1)/rtl/$(2) | grep '^[<>]' || true
endef

# A fault is caught when the check of every one of the nine synchronizers
# fails; $(1) folder, $(2) fault
define reset_fault_judge
	caught=$$(grep -cE '^FAIL  u_[a-z_.]+ on ' $(1)/run.log || true); \
	if [ "$$caught" -eq 9 ] && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(1)/run.log; then \
	  echo "reset-release-fault: $(2) caught at all 9 synchronizers"; \
	else \
	  echo "reset-release-fault: FAIL, $(2) caught at $$caught of 9 synchronizers"; exit 1; \
	fi
endef

# A power-on fault is caught when the run fails and at least $(3) of its
# checks match the pattern; $(1) folder, $(2) fault, $(3) count, $(4) pattern
define reset_power_on_judge
	caught=$$(grep -cE '^FAIL  ($(4))' $(1)/run.log || true); \
	if [ "$$caught" -ge $(3) ] && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(1)/run.log; then \
	  echo "reset-release-fault: $(2) caught"; \
	else \
	  echo "reset-release-fault: FAIL, $(2) caught by $$caught of $(3) checks"; exit 1; \
	fi
endef

RESET_COMBINATIONAL := $(RESET_BUILD)/fault_combinational
RESET_SINGLE_FLOP   := $(RESET_BUILD)/fault_single_flop
RESET_UNLOADED      := $(RESET_BUILD)/fault_unloaded
RESET_FROM_PINS     := $(RESET_BUILD)/fault_power_on_from_pins
RESET_UNREGISTERED  := $(RESET_BUILD)/fault_power_on_unregistered
RESET_EITHER_PIN    := $(RESET_BUILD)/fault_power_on_either_pin

# Power-on faults: the rate mux synchronizers fed from the pins, the term
# without its apb_clk flop, and the term set by one reset alone
RESET_FROM_PINS_EDIT    := /\.power_on /s/(power_on_rst)/(!core_rst_n \&\& !apb_rst_n)/
RESET_UNREGISTERED_EDIT := s/always_ff @(posedge apb_clock) begin/always_comb begin/;s/power_on_rst <= apb_rst/power_on_rst = apb_rst/
RESET_EITHER_PIN_EDIT   := s/power_on_rst <= apb_rst & core_rst_apb;/power_on_rst <= apb_rst | core_rst_apb;/

# The unloaded second flop is X in four-state simulation only, so that fault
# runs on Icarus and must also raise the unknown-reset error. It takes one
# step per synchronizer, because X throughout the design slows Icarus about
# tenfold.
reset-release-fault:
	@echo "reset-release-fault: rst follows reset_n with no flop"
	@$(call reset_fault_copy,$(RESET_COMBINATIONAL),reset_sync.sv,s/assign rst = !released;/assign rst = !reset_n;/)
	@$(call reset_verilate,$(RESET_COMBINATIONAL),$(RESET_COMBINATIONAL))
	@$(call reset_run,$(RESET_COMBINATIONAL),$(RESET_COMBINATIONAL)/obj/reset_release_tb $(RESET_SWEEP))
	@$(call reset_fault_judge,$(RESET_COMBINATIONAL),rst with no flop)

	@echo "reset-release-fault: rst taken from one flop"
	@$(call reset_fault_copy,$(RESET_SINGLE_FLOP),reset_sync.sv,s/released      <= released_meta;/released      <= reset_n;/)
	@$(call reset_verilate,$(RESET_SINGLE_FLOP),$(RESET_SINGLE_FLOP))
	@$(call reset_run,$(RESET_SINGLE_FLOP),$(RESET_SINGLE_FLOP)/obj/reset_release_tb $(RESET_SWEEP))
	@$(call reset_fault_judge,$(RESET_SINGLE_FLOP),rst from one flop)

	@echo "reset-release-fault: second flop never loaded"
	@$(call reset_fault_copy,$(RESET_UNLOADED),reset_sync.sv,/released      <= released_meta;/d)
	@$(call reset_icarus,$(RESET_UNLOADED),$(RESET_UNLOADED))
	@$(call reset_run,$(RESET_UNLOADED),vvp -n $(RESET_UNLOADED)/sim.vvp $(RESET_UNKNOWN))
	@$(call reset_fault_judge,$(RESET_UNLOADED),second flop never loaded)
	@grep -Eq '^ERROR .*rst (is x|unknown)' $(RESET_UNLOADED)/run.log \
	  || { echo "reset-release-fault: FAIL, no unknown rst reported for the unloaded flop"; exit 1; }

	@echo "reset-release-fault: rate mux power-on term taken from the pins"
	@$(call reset_fault_copy,$(RESET_FROM_PINS),shispare_la.sv,$(RESET_FROM_PINS_EDIT))
	@$(call reset_verilate,$(RESET_FROM_PINS),$(RESET_FROM_PINS))
	@$(call reset_run,$(RESET_FROM_PINS),$(RESET_FROM_PINS)/obj/reset_release_tb $(RESET_SWEEP))
	@$(call reset_power_on_judge,$(RESET_FROM_PINS),power-on term from the pins,2,u_rate_mux\.u_power_on_sync_[ab] on )

	@echo "reset-release-fault: power-on term not registered"
	@$(call reset_fault_copy,$(RESET_UNREGISTERED),shispare_la.sv,$(RESET_UNREGISTERED_EDIT))
	@$(call reset_verilate,$(RESET_UNREGISTERED),$(RESET_UNREGISTERED))
	@$(call reset_run,$(RESET_UNREGISTERED),$(RESET_UNREGISTERED)/obj/reset_release_tb $(RESET_SWEEP))
	@$(call reset_power_on_judge,$(RESET_UNREGISTERED),power-on term not registered,1,power-on register on apb_clk)

	@echo "reset-release-fault: power-on term set by either reset"
	@$(call reset_fault_copy,$(RESET_EITHER_PIN),shispare_la.sv,$(RESET_EITHER_PIN_EDIT))
	@$(call reset_verilate,$(RESET_EITHER_PIN),$(RESET_EITHER_PIN))
	@$(call reset_run,$(RESET_EITHER_PIN),$(RESET_EITHER_PIN)/obj/reset_release_tb $(RESET_SWEEP))
	@$(call reset_power_on_judge,$(RESET_EITHER_PIN),power-on term set by either reset,1,power-on register on apb_clk)
	@echo "reset-release-fault: PASS, the bench caught all three broken reset_sync copies and all three power-on faults"
