NUM_CORES ?= 4
BUILD ?= build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

YOSYS := yosys -q -l
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

PARTITIONS := band_channel stitcher
STAGES := lib synth scan floorplan pdn place

.PHONY: all partitions $(PARTITIONS) check_floorplan
all: partitions
partitions: $(PARTITIONS)
check_floorplan: $(addsuffix .check_floorplan,$(PARTITIONS))

# SOURCES
band_channel_DIR := band
stitcher_DIR := stitcher
band_channel_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/band/*.v))
stitcher_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/stitcher/*.v))

OPENROAD_COMMON := flow/setup.tcl flow/reports.tcl

# Unzipped copies of the slow-corner cell views, for Yosys and ABC.
SYNTH_LIBS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_*.lib*))

# STAGE RUNNER
# A stage runs when the digest of its input files (contents and names) differs from the one
# kept beside its output, so a touched but unchanged file redoes nothing.
# $(1) level, $(2) stage, $(3) input files, $(4) output file, $(5) command
define run_stage
	@mkdir -p $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@digest=$$(sha256sum $(3) | sha256sum | cut -c1-64); \
	stamp=$(BUILD)/$(1)/$(2).sha256; \
	if [ -f $(4) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	  echo "$(1).$(2) is up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1).$(2) running, log in $(BUILD)/$(1)/logs/$(2).log"; \
	  if ( $(5) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1 && [ -f $(4) ]; then \
	    echo $$digest > $$stamp; \
	    echo "$(1).$(2) done"; \
	  else \
	    tail -n 30 $(BUILD)/$(1)/logs/$(2).log; \
	    echo "$(1).$(2) failed"; \
	    exit 1; \
	  fi; \
	fi
endef

define partition_rules
.PHONY: $(1) $(addprefix $(1).,$(STAGES)) $(1).check_floorplan $(1).check_floorplan_bad $(1).gate $(1).gate_bad $(1).clean
$(1): $(1).place

$(1).lib:
	$$(call run_stage,$(1),lib,$$(SYNTH_LIBS),$(BUILD)/$(1)/lib/done,mkdir -p $(BUILD)/$(1)/lib && for lib in $$(SYNTH_LIBS); do gunzip -c -f $$$$lib > $(BUILD)/$(1)/lib/$$$$(basename $$$$lib .gz); done && touch $(BUILD)/$(1)/lib/done)

$(1).synth: $(1).lib
	@test -n "$$(filter rtl/$($(1)_DIR)/%,$$($(1)_RTL))" || { echo "$(1).synth: no RTL under rtl/$($(1)_DIR)"; exit 1; }
	$$(call run_stage,$(1),synth,$$($(1)_RTL) flow/synth.tcl flow/abc_delay.script flow/$(1).cfg.tcl $(BUILD)/$(1)/lib/done,\
	  $(BUILD)/$(1)/synth.v,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) RTL_FILES="$$($(1)_RTL)" $(YOSYS) $(BUILD)/$(1)/logs/synth.yosys.log -c flow/synth.tcl)

$(1).scan: $(1).synth
	$$(call run_stage,$(1),scan,$(BUILD)/$(1)/synth.v flow/scan.tcl $(OPENROAD_COMMON) flow/$(1).cfg.tcl,\
	  $(BUILD)/$(1)/scan.odb,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) $(OPENROAD) flow/scan.tcl)

$(1).floorplan: $(1).scan
	$$(call run_stage,$(1),floorplan,$(BUILD)/$(1)/scan.odb flow/floorplan.tcl $(OPENROAD_COMMON) flow/$(1).cfg.tcl,\
	  $(BUILD)/$(1)/floorplan.odb,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) $(OPENROAD) flow/floorplan.tcl)

$(1).pdn: $(1).floorplan
	$$(call run_stage,$(1),pdn,$(BUILD)/$(1)/floorplan.odb flow/pdn.tcl $(OPENROAD_COMMON) flow/$(1).cfg.tcl,\
	  $(BUILD)/$(1)/pdn.odb,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) $(OPENROAD) flow/pdn.tcl)

$(1).place: $(1).pdn
	$$(call run_stage,$(1),place,$(BUILD)/$(1)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/timing.tcl $(OPENROAD_COMMON) flow/$(1).cfg.tcl constraints/$(1).func.sdc,\
	  $(BUILD)/$(1)/place.odb,\
	  LEVEL=$(1) OUT=$(BUILD)/$(1) $(OPENROAD) flow/place.tcl)

$(1).check_floorplan: $(1).place
	LEVEL=$(1) ODB=$(BUILD)/$(1)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a placed database with a port moved to the wrong edge and a macro turned.
$(1).check_floorplan_bad: $(1).place
	LEVEL=$(1) OUT=$(BUILD)/$(1) $(OPENROAD) flow/damage_floorplan.tcl
	@if LEVEL=$(1) ODB=$(BUILD)/$(1)/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	else \
	  echo "check_floorplan failed on the damaged floorplan, as it must"; \
	fi

# The placed design must have every endpoint constrained, every SDC name matched, legal
# macros and every supply pin on its net.
$(1).gate: $(1).place
	LEVEL=$(1) OUT=$(BUILD)/$(1) $(OPENROAD) flow/gate.tcl

# With scan_en held at 1 on its port in shift mode, no clock reaches the scan inputs of the
# registers behind the clock gates, which are then unconstrained, and the gate must fail.
$(1).gate_bad: $(1).place
	@if GATE_EXTRA_SDC=tests/cases/scan_enable_port_held.sdc LEVEL=$(1) OUT=$(BUILD)/$(1) \
	    $(OPENROAD) flow/gate.tcl > $(BUILD)/$(1)/gate_bad.log 2>&1; then \
	  echo "gate passed with scan_en held at its port"; exit 1; \
	elif grep -q '^GATE FAIL shift: .* unconstrained endpoints' $(BUILD)/$(1)/gate_bad.log; then \
	  grep '^GATE FAIL shift' $(BUILD)/$(1)/gate_bad.log; \
	  echo "gate failed on scan_en held at its port, as it must"; \
	else \
	  tail -n 20 $(BUILD)/$(1)/gate_bad.log; \
	  echo "gate did not fail on unconstrained scan inputs"; exit 1; \
	fi

$(1).clean:
	rm -rf $(BUILD)/$(1)/*
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

-include flow/top.mk
-include flow/backend.mk
-include flow/checks.mk
-include flow/eco.mk
-include flow/handoff.mk

# CHECKS
.PHONY: loop_latency loop_latency_bad reset_sim reset_sim_bad

loop_latency:
	python3 scripts/loop_latency --build $(BUILD)/checks/loop_latency

# Six more phasor transport stages take the slowest pair to 25 cycles, so the check must fail.
loop_latency_bad:
	@mkdir -p $(BUILD)/checks
	@python3 scripts/loop_latency --extra-transport 6 --build $(BUILD)/checks/loop_latency_bad \
	  > $(BUILD)/checks/loop_latency_bad.log 2>&1; \
	if grep -q '^LOOP LATENCY FAIL max 2[5-9]' $(BUILD)/checks/loop_latency_bad.log; then \
	  echo "loop_latency failed on six extra transport stages, as it must"; \
	else \
	  tail -n 20 $(BUILD)/checks/loop_latency_bad.log; \
	  echo "loop_latency did not fail on six extra transport stages"; exit 1; \
	fi

reset_sim:
	python3 scripts/reset_sim --build $(BUILD)/checks/reset_sim

# A clock gate that stays closed in reset leaves registers unknown, so the check must fail.
reset_sim_bad:
	@mkdir -p $(BUILD)/checks
	@python3 scripts/reset_sim --no-gate-override --build $(BUILD)/checks/reset_sim_bad \
	  > $(BUILD)/checks/reset_sim_bad.log 2>&1; \
	if grep -q '^RESET SIM FAIL' $(BUILD)/checks/reset_sim_bad.log; then \
	  echo "reset_sim failed on the clock gate without reset override, as it must"; \
	else \
	  tail -n 20 $(BUILD)/checks/reset_sim_bad.log; \
	  echo "reset_sim did not fail on the clock gate without reset override"; exit 1; \
	fi

model_test:
	python3 model/test_model.py

# CONTINUOUS INTEGRATION
# The README's test command. Sign-off's function checks on every level, the band channel's
# flow through placement with its gate and floorplan check, the early constraint runs and the
# project's own checks.
LEVELS := band_channel stitcher sbc_top
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci ci_function ci_flow ci_early ci_checks
ci: ci_function ci_flow ci_early ci_checks

# The three levels run side by side; each log is printed once all have ended, and any failure fails.
ci_function:
	@mkdir -p $(BUILD)/signoff
	@pids=""; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/$$level.function \
	    > $(BUILD)/signoff/$$level.function.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do cat $(BUILD)/signoff/$$level.function.log; done; \
	exit $$status

ci_flow: band_channel.gate band_channel.gate_bad band_channel.check_floorplan

ci_early: band_channel.place stitcher.floorplan sbc_top.synth sbc_top.early_views
	signoff run signoff/band_channel.toml --early $(BUILD)/band_channel/place.odb
	signoff run signoff/stitcher.toml --early $(BUILD)/stitcher/floorplan.odb
	signoff run signoff/sbc_top.toml --early $(BUILD)/sbc_top/synth.v \
	  -D band_views=$(BUILD)/sbc_top/early_views -D stitcher_views=$(BUILD)/sbc_top/early_views

ci_checks: model_test loop_latency reset_sim

# SCAN SHIFT
define scan_shift_rules
.PHONY: $(1).scan_shift $(1).scan_shift_bad
$(1).scan_shift: $(2)
	python3 scripts/scan_shift $(1) --levels-from $(BUILD) --build $(BUILD)/scan_shift

# The shift must fail on a copy of the netlist with one mid-chain scan input tied to 0.
$(1).scan_shift_bad: $(2)
	@mkdir -p $(BUILD)/scan_shift
	@python3 scripts/scan_shift $(1) --damage tie --chain $(3) --levels-from $(BUILD) \
	  --build $(BUILD)/scan_shift > $(BUILD)/scan_shift/$(1)_bad.log 2>&1; \
	if grep -q '^chain $(3) length [0-9]* FAIL' $(BUILD)/scan_shift/$(1)_bad.log && \
	   grep -q '^SCAN SHIFT FAIL $(1)$$$$' $(BUILD)/scan_shift/$(1)_bad.log; then \
	  echo "scan_shift failed on a tied-off chain, as it must"; \
	else \
	  tail -n 20 $(BUILD)/scan_shift/$(1)_bad.log; \
	  echo "scan_shift did not fail on a tied-off chain"; exit 1; \
	fi
endef
$(eval $(call scan_shift_rules,band_channel,band_channel.final,1))
$(eval $(call scan_shift_rules,stitcher,stitcher.final,1))
$(eval $(call scan_shift_rules,sbc_top,sbc_top.final,21))

# Four-state shift in Icarus, every flop starting at X
define scan_shift4_rules
.PHONY: $(1).scan_shift4 $(1).scan_shift4_bad
$(1).scan_shift4: $(2)
	python3 scripts/scan_shift $(1) --simulator icarus --levels-from $(BUILD) --build $(BUILD)/scan_shift4

# The four-state shift must fail on a copy of the netlist with one mid-chain scan input ORed with an
# unknown, which turns every 0 shifted through it into X.
$(1).scan_shift4_bad: $(2)
	@mkdir -p $(BUILD)/scan_shift4
	@python3 scripts/scan_shift $(1) --simulator icarus --damage unknown --chain $(3) --levels-from $(BUILD) \
	  --build $(BUILD)/scan_shift4 > $(BUILD)/scan_shift4/$(1)_bad.log 2>&1; \
	if grep -q '^chain $(3) length [0-9]* FAIL.* unknown bits after the chain filled' $(BUILD)/scan_shift4/$(1)_bad.log && \
	   grep -q '^SCAN SHIFT FAIL $(1)$$$$' $(BUILD)/scan_shift4/$(1)_bad.log; then \
	  echo "four-state scan_shift failed on an unknown scan input, as it must"; \
	else \
	  tail -n 20 $(BUILD)/scan_shift4/$(1)_bad.log; \
	  echo "four-state scan_shift did not fail on an unknown scan input"; exit 1; \
	fi
endef
$(eval $(call scan_shift4_rules,band_channel,band_channel.final,1))
$(eval $(call scan_shift4_rules,stitcher,stitcher.final,1))
$(eval $(call scan_shift4_rules,sbc_top,sbc_top.final,21))

# FULL GATE SIMULATION
# The top's bench on the final netlists of the top and both partitions together. The targets
# read the final netlists as they are and never start the flow that writes them.
.PHONY: full_gatesim full_gatesim_b0 full_gatesim_bad
full_gatesim:
	python3 scripts/full_gatesim --rev A0 --levels-from $(BUILD) --build $(BUILD)/checks/full_gatesim

full_gatesim_b0:
	python3 scripts/full_gatesim --rev B0 --levels-from $(BUILD) --build $(BUILD)/checks/full_gatesim_b0

# The datapath run must fail on a copy of the top's netlist with bits 3 and 4 of band 1's
# in-phase output swapped.
full_gatesim_bad:
	@mkdir -p $(BUILD)/checks
	@python3 scripts/full_gatesim --rev A0 --swap u_band1 band_i 3 4 --tests datapath --no-random \
	  --levels-from $(BUILD) --build $(BUILD)/checks/full_gatesim_bad > $(BUILD)/checks/full_gatesim_bad.log 2>&1; \
	if grep -q '^damaged copy: u_band1.band_i\[3\] and \[4\] swapped' $(BUILD)/checks/full_gatesim_bad.log && \
	   grep -q '^FAIL  A0 test=datapath (' $(BUILD)/checks/full_gatesim_bad.log && \
	   grep -q '^FULL GATESIM FAIL A0$$' $(BUILD)/checks/full_gatesim_bad.log; then \
	  echo "full_gatesim failed on swapped band output bits, as it must"; \
	else \
	  tail -n 20 $(BUILD)/checks/full_gatesim_bad.log; \
	  echo "full_gatesim did not fail on swapped band output bits"; exit 1; \
	fi

# The same netlists in Icarus with the kit's cell models, every flop and SRAM word starting at X. A
# run fails on any X or Z at an output of the top that the bench reads. A whole test takes hours in
# Icarus, so each run ends after the reset and the first FOUR_STATE_OUTPUTS valid outputs.
FOUR_STATE_OUTPUTS ?= 6000
.PHONY: full_gatesim4 full_gatesim4_b0 full_gatesim4_bad
full_gatesim4:
	python3 scripts/full_gatesim --simulator icarus --rev A0 --tests resets,workload --outputs $(FOUR_STATE_OUTPUTS) \
	  --levels-from $(BUILD) --build $(BUILD)/checks/full_gatesim4

full_gatesim4_b0:
	python3 scripts/full_gatesim --simulator icarus --rev B0 --tests resets,workload --outputs $(FOUR_STATE_OUTPUTS) \
	  --levels-from $(BUILD) --build $(BUILD)/checks/full_gatesim4_b0

# The workload run must fail on an X at wb_i with a copy of the band netlist in which the flop
# behind band_i[3] has its D pin open.
full_gatesim4_bad:
	@mkdir -p $(BUILD)/checks
	@python3 scripts/full_gatesim --simulator icarus --rev A0 --hold-x band_channel band_i 3 --tests workload --outputs 20 \
	  --levels-from $(BUILD) --build $(BUILD)/checks/full_gatesim4_bad > $(BUILD)/checks/full_gatesim4_bad.log 2>&1; \
	if grep -q '^damaged copy: D pin of .* behind band_i\[3\] left open' $(BUILD)/checks/full_gatesim4_bad.log && \
	   grep -q '^FAIL  A0 test=workload four-state.* unknown outputs, first UNKNOWN [0-9.]* ns: valid output' $(BUILD)/checks/full_gatesim4_bad.log && \
	   grep -q '^FULL GATESIM FOUR-STATE FAIL A0$$' $(BUILD)/checks/full_gatesim4_bad.log; then \
	  echo "full_gatesim four-state run failed on an unknown band output bit, as it must"; \
	else \
	  tail -n 20 $(BUILD)/checks/full_gatesim4_bad.log; \
	  echo "full_gatesim four-state run did not fail on an unknown band output bit"; exit 1; \
	fi

# CLOCK BRANCHES
# A report, not a check: each boundary clock branch of the top split into cell and wire delay,
# at the global-route stage (estimates) and the final stage (extraction). BRANCH_DETAIL, a glob
# on the sink names, adds the net and cell of every stage of the matching branches at SS.
BRANCH_DETAIL ?=
.PHONY: sbc_top.clock_branches
sbc_top.clock_branches:
	@mkdir -p $(CHECKS_DIR)/clock_branches
	@for stage in grt final; do \
	  $(TOP_ENV) BRANCH_STAGE=$$stage BRANCH_DETAIL='$(BRANCH_DETAIL)' BRANCH_REPORT=$(CHECKS_DIR)/clock_branches/$$stage.rpt \
	    openroad -exit -no_init -threads 2 scripts/clock_branches.tcl > $(CHECKS_DIR)/clock_branches/$$stage.log 2>&1 || \
	    { tail -n 20 $(CHECKS_DIR)/clock_branches/$$stage.log; exit 1; }; \
	  cat $(CHECKS_DIR)/clock_branches/$$stage.rpt; \
	done

# SIGN-OFF
# Every level from its sources to GDS for A0 and then B0, the project's own checks for both, and
# a whole sign-off run of all six configurations. The top's views of its partitions are found
# when make reads its rules, so the top is built in a make of its own once the partitions' views
# exist. The checks run one at a time, since several share their scratch folders. A recording
# run writes runs/signoff.csv, so recording runs take a lock and follow one another; release runs
# (SIGNOFF_RECORD=--release) write nothing and run side by side under make -j.
SIGNOFF_THREADS ?= 8
SIGNOFF_RECORD ?= --record
OWN_CHECKS := model_test loop_latency loop_latency_bad reset_sim reset_sim_bad \
              band_channel.check_floorplan stitcher.check_floorplan sbc_top.check_layout \
              sbc_top.check_floorplan_bad \
              band_channel.scan_shift stitcher.scan_shift sbc_top.scan_shift sbc_top.scan_shift_bad \
              flat_timing flat_timing_bad flat_timing_unclocked_bad check_cells check_cells_bad \
              b0_preview b0_preview_unclocked_bad mutant_proofs mutant_proofs_bad \
              full_gatesim full_gatesim_bad
B0_CHECKS := flat_timing_b0 check_cells_b0 check_cells_b0_bad full_gatesim_b0 \
             $(foreach level,$(LEVELS),$(level).check_macros_b0 $(level).check_macros_b0_bad)

.PHONY: signoff signoff_build signoff_checks signoff_runs
signoff: signoff_build
	$(MAKE) -k -j1 signoff_checks; status=$$?; \
	$(MAKE) -k signoff_runs || status=1; \
	exit $$status

signoff_build:
	$(MAKE) band_channel.views stitcher.views
	$(MAKE) sbc_top.final
	$(MAKE) band_channel.b0 stitcher.b0
	$(MAKE) sbc_top.b0

signoff_checks: $(OWN_CHECKS) $(B0_CHECKS)

SIGNOFF_CONFIGS := $(LEVELS) $(addsuffix _b0,$(LEVELS))
SIGNOFF_LOCK := $(if $(filter --record,$(SIGNOFF_RECORD)),flock $(BUILD)/signoff/.record.lock)
.PHONY: $(addprefix signoff_run.,$(SIGNOFF_CONFIGS))
signoff_runs: $(addprefix signoff_run.,$(SIGNOFF_CONFIGS))
# The top's check 'levels' reads its partitions' runs of the same revision.
signoff_run.sbc_top: signoff_run.band_channel signoff_run.stitcher
signoff_run.sbc_top_b0: signoff_run.band_channel_b0 signoff_run.stitcher_b0

$(addprefix signoff_run.,$(SIGNOFF_CONFIGS)): signoff_run.%:
	@mkdir -p $(BUILD)/signoff
	@$(SIGNOFF_LOCK) signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$* \
	  > $(BUILD)/signoff/$*.log 2>&1; status=$$?; \
	tail -n 1 $(BUILD)/signoff/$*.log; exit $$status
