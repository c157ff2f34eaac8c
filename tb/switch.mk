# ==============================================================================
# switch.mk : mode-switch and four-state simulations
# ==============================================================================

SWITCH_BUILD   ?= $(BUILD)/switch
SWITCH_THREADS ?= 3
SWITCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SWITCH_MODELS  := tb/models/asap7_cells.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv \
                  tb/models/fakeregfile_128x64.sv

.PHONY: mode-switch mode-switch-credit mode-switch-netlist mode-switch-fault four-state four-state-fault FORCE
FORCE:

# Each run is redone when the content of an input changes, never for a date
# alone: it depends on a stamp that flow/stamp.sh rewrites only then. The
# stamps stand outside the run folders, which the runs recreate.
SWITCH_STAMPS := $(SWITCH_BUILD)/stamps

# ------------------------------------------------------------------------------
# Shared steps
# ------------------------------------------------------------------------------

# Verilator build of the mode-switch bench; $(1) build folder, $(2) RTL root
define switch_verilate
	verilator --binary --timing -j $(SWITCH_THREADS) --timescale 1ns/1fs \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --output-split-cfuncs 1000 \
	  --Mdir $(1)/obj --top-module mode_switch_tb -o mode_switch_tb \
	  $(SWITCH_MODELS) $(addprefix $(2)/,$(SWITCH_RTL)) tb/shispare_la_model.sv tb/mode_switch_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# Runs a command into a log with its wall time; $(1) log, $(2) command
define switch_run
	start=$$(date +%s); \
	$(2) > $(1).part 2>&1 && status=0 || status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit status $$status" >> $(1).part; \
	mv $(1).part $(1); \
	grep -E '^(PASS|FAIL|INFO|FIGURE|SHORT|ERROR)|passed, .* failed$$|^run time' $(1) | head -n 100 || true; \
	grep -E '^SWITCH ' $(1) || true
endef

# A run passes only on its own closing line with no failure.
define switch_judge
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(1) || { echo "$(2): FAIL, see $(1)"; exit 1; }; \
	echo "$(2): PASS"
endef

# A mode-switch log without its summary line fails, because the hand-off
# record is read from that line.
define switch_summary
	grep -Eq '^SWITCH ' $(1) || { echo "$(2): FAIL, no SWITCH summary line in $(1)"; exit 1; }
endef

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

SWITCH_RTL_LOG := $(SWITCH_BUILD)/rtl/run.log

$(SWITCH_STAMPS)/rtl.sha256: FORCE
	@flow/stamp.sh $@ "" tb/mode_switch_tb.sv tb/shispare_la_model.sv $(SWITCH_RTL) $(SWITCH_MODELS) tb/switch.mk

$(SWITCH_RTL_LOG): $(SWITCH_STAMPS)/rtl.sha256
	@mkdir -p $(SWITCH_BUILD)/rtl
	@$(call switch_verilate,$(SWITCH_BUILD)/rtl,.)
	@$(call switch_run,$@,$(SWITCH_BUILD)/rtl/obj/mode_switch_tb +corner=RTL +vectors=$(SWITCH_BUILD)/rtl/vectors.txt)

mode-switch: $(SWITCH_RTL_LOG)
	@$(call switch_summary,$<,mode-switch)
	@$(call switch_judge,$<,mode-switch)

# The same bench with credits returned at 30% of packet starts, so that VCs run
# dry and every credit event reaches the trace records.
SWITCH_CREDIT_LOG := $(SWITCH_BUILD)/credit/run.log

$(SWITCH_CREDIT_LOG): $(SWITCH_RTL_LOG)
	@mkdir -p $(@D)
	@$(call switch_run,$@,$(SWITCH_BUILD)/rtl/obj/mode_switch_tb +corner=RTL +credit_percent=30 +vectors=$(@D)/vectors.txt)

mode-switch-credit: $(SWITCH_CREDIT_LOG)
	@$(call switch_summary,$<,mode-switch-credit)
	@$(call switch_judge,$<,mode-switch-credit)

# ------------------------------------------------------------------------------
# Final netlist with delays at SS and FF
# ------------------------------------------------------------------------------

# The database, SPEF and Liberty copy are taken from one flow folder, so that
# an earlier routed run can be simulated in place of the current one.
SWITCH_NETLIST_DIR ?= build/flow
SWITCH_NET         := $(SWITCH_BUILD)/netlist
SWITCH_SELECT_SS   := max
SWITCH_SELECT_FF   := min
SWITCH_MACROS      := fakeram_256x128 fakeram7_128x64 fakeregfile_128x64
SWITCH_CELL_FILES   = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
                      $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SWITCH_DATABASE    := $(addprefix $(SWITCH_NETLIST_DIR)/,final.v final.odb final.spef)

# Icarus takes 14 minutes to annotate an SDF file of this size and cannot
# annotate its INTERCONNECT entries in useful time, so the delays are written
# into the netlist as instance parameters and compiled in. Every corner runs
# on one thread, SDF included.
$(SWITCH_STAMPS)/netlist_%.sha256: FORCE
	@flow/stamp.sh $@ "$* $(SWITCH_SELECT_$*)" $(SWITCH_DATABASE) tb/mode_switch_tb.sv scripts/write_sdf.tcl \
	  scripts/timed_netlist.py tb/switch.mk

$(SWITCH_NET)/%/run.log: $(SWITCH_RTL_LOG) $(SWITCH_STAMPS)/netlist_%.sha256
	@rm -rf $(@D); mkdir -p $(@D)
	@start=$$SECONDS; \
	env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIB_COPY=$(SWITCH_NETLIST_DIR)/platform/lib VT_LIST="LVT RVT SLVT" \
	  MACROS="$(SWITCH_MACROS)" SDF_DB=$(SWITCH_NETLIST_DIR)/final.odb SDF_SPEF=$(SWITCH_NETLIST_DIR)/final.spef \
	  SDF_CORNER=$* SDF_FILE=$(@D)/final.sdf \
	  openroad -no_init -no_splash -exit -threads 1 scripts/write_sdf.tcl > $(@D)/sdf.log 2>&1 \
	  || { tail -n 20 $(@D)/sdf.log; exit 1; }; \
	echo "INFO  $*: SDF written in $$((SECONDS - start)) s" > $(@D)/steps.log; start=$$SECONDS; \
	python3 scripts/timed_netlist.py --netlist $(SWITCH_NETLIST_DIR)/final.v --sdf $(@D)/final.sdf \
	  --select $(SWITCH_SELECT_$*) --cell-files $(SWITCH_CELL_FILES) --macros $(SWITCH_MACROS) \
	  --out-netlist $(@D)/netlist.v --out-cells $(@D)/cells.v > $(@D)/delays.log 2>&1 \
	  || { cat $(@D)/delays.log; exit 1; }; \
	echo "INFO  $*: $(SWITCH_SELECT_$*) delays written into the netlist in $$((SECONDS - start)) s" >> $(@D)/steps.log; \
	sed 's/^timed_netlist: /INFO  $*: /' $(@D)/delays.log >> $(@D)/steps.log; start=$$SECONDS; \
	iverilog -g2012 -gspecify -DNETLIST -s mode_switch_tb -o $(@D)/sim.vvp tb/mode_switch_tb.sv $(@D)/netlist.v \
	  $(@D)/cells.v > $(@D)/compile.log 2>&1 || { grep -v warning $(@D)/compile.log | head -n 30; exit 1; }; \
	echo "INFO  $*: compiled in $$((SECONDS - start)) s" >> $(@D)/steps.log; start=$$SECONDS; \
	vvp -n $(@D)/sim.vvp +corner=$* +vectors=$(SWITCH_BUILD)/rtl/vectors.txt 2>&1 \
	  | perl -MTime::HiRes=time -ne 'BEGIN { $$| = 1; $$t = time } print STDOUT $$_; printf STDERR "%8.1f %s", time - $$t, $$_' \
	  > $(@D)/run.log.part 2> $(@D)/timeline.log && status=0 || status=$$?; \
	cat $(@D)/steps.log $(@D)/run.log.part > $(@D)/run.log.full; \
	echo "run time $$((SECONDS - start)) s, exit status $$status" >> $(@D)/run.log.full; \
	rm $(@D)/run.log.part; mv $(@D)/run.log.full $@

mode-switch-netlist: $(SWITCH_RTL_LOG)
	@for file in $(SWITCH_DATABASE) $(SWITCH_NETLIST_DIR)/platform/lib; do \
	  test -e $$file || { echo "mode-switch-netlist: FAIL, $$file does not exist (the routed run of the physical design flow)"; exit 1; }; \
	done
	@test -s $(SWITCH_BUILD)/rtl/vectors.txt || { echo "mode-switch-netlist: FAIL, the RTL run wrote no vectors"; exit 1; }
	@$(MAKE) --no-print-directory -j 2 $(SWITCH_NET)/SS/run.log $(SWITCH_NET)/FF/run.log
	@status=0; \
	for corner in SS FF; do \
	  echo "mode-switch-netlist: $$corner corner"; \
	  grep -E '^(PASS|FAIL|INFO|FIGURE|SHORT|ERROR)|passed, .* failed$$|^run time' $(SWITCH_NET)/$$corner/run.log | head -n 100; \
	  grep -Eq '^[0-9]+ passed, 0 failed$$' $(SWITCH_NET)/$$corner/run.log || status=1; \
	  grep -Eq '^SWITCH ' $(SWITCH_NET)/$$corner/run.log \
	    || { echo "mode-switch-netlist: no SWITCH summary line at $$corner"; status=1; }; \
	done; \
	grep -hE '^SWITCH ' $(SWITCH_NET)/SS/run.log $(SWITCH_NET)/FF/run.log || true; \
	if [ $$status -ne 0 ]; then echo "mode-switch-netlist: FAIL"; exit 1; fi; \
	echo "mode-switch-netlist: PASS"

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------

# $(1) build folder, $(2) RTL root
define four_state_run
	mkdir -p $(1); \
	iverilog -g2012 -o $(1)/sim.vvp -s four_state_tb $(SWITCH_MODELS) $(addprefix $(2)/,$(SWITCH_RTL)) \
	  tb/four_state_tb.sv > $(1)/compile.log 2>&1 || { grep -v 'sorry: constant selects' $(1)/compile.log | head -n 30; exit 1; }; \
	$(call switch_run,$(1)/run.log,vvp -n $(1)/sim.vvp)
endef

four-state:
	@$(call four_state_run,$(SWITCH_BUILD)/four_state,.)
	@$(call switch_judge,$(SWITCH_BUILD)/four_state/run.log,four-state)

# ------------------------------------------------------------------------------
# Deliberate faults on a copy of the RTL
# ------------------------------------------------------------------------------

# $(1) copy folder, $(2) patch
define fault_copy
	rm -rf $(1); mkdir -p $(1); cp -r rtl $(1)/rtl; \
	patch -s -d $(1) -p1 < $(2) || { echo "$(2) does not apply"; exit 1; }
endef

mode-switch-fault:
	@$(call fault_copy,$(SWITCH_BUILD)/fault_interlock,tests/faults/rate_mux_interlock.patch)
	@$(call switch_verilate,$(SWITCH_BUILD)/fault_interlock,$(SWITCH_BUILD)/fault_interlock)
	@$(call switch_run,$(SWITCH_BUILD)/fault_interlock/run.log,$(SWITCH_BUILD)/fault_interlock/obj/mode_switch_tb)
	@log=$(SWITCH_BUILD)/fault_interlock/run.log; \
	if grep -Eq '^FAIL  (switch .*changeover|shortest core_clk)' $$log && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	  echo "mode-switch-fault: PASS, the bench caught the rate mux without its interlock"; \
	else \
	  echo "mode-switch-fault: FAIL, the bench missed the rate mux without its interlock"; exit 1; \
	fi

four-state-fault:
	@$(call fault_copy,$(SWITCH_BUILD)/fault_slverr,tests/faults/apb_slverr_reset.patch)
	@$(call four_state_run,$(SWITCH_BUILD)/fault_slverr,$(SWITCH_BUILD)/fault_slverr)
	@log=$(SWITCH_BUILD)/fault_slverr/run.log; \
	if grep -Eq '^FAIL  .*apb_slverr' $$log && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	  echo "four-state-fault: the check caught apb_slverr without its reset"; \
	else \
	  echo "four-state-fault: FAIL, the check missed apb_slverr without its reset"; exit 1; \
	fi
	@$(call fault_copy,$(SWITCH_BUILD)/fault_power_on_polarity,tests/faults/power_on_polarity.patch)
	@$(call four_state_run,$(SWITCH_BUILD)/fault_power_on_polarity,$(SWITCH_BUILD)/fault_power_on_polarity)
	@log=$(SWITCH_BUILD)/fault_power_on_polarity/run.log; \
	if grep -Eq '^FAIL  core_clk ran from clk_a' $$log && grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$log; then \
	  echo "four-state-fault: PASS, the check caught apb_slverr without its reset and a power-on that never happens"; \
	else \
	  echo "four-state-fault: FAIL, the check missed a power-on that never happens"; exit 1; \
	fi
