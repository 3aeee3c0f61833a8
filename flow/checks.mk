# TIMING AND CELL-MIX CHECKS
# They read the routed databases as they stand and never start a flow stage. A missing input
# fails the check.

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_OPENROAD := openroad -no_init -no_splash -exit -threads 4
CELL_LEVELS := band_channel stitcher sbc_top

TIMING_THREADS ?= 4
FLAT_TOP_NETLIST ?= $(BUILD)/sbc_top/final.v
FLAT_TOP_SPEF ?= $(BUILD)/sbc_top/final.spef
FLAT_INPUTS = --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --band-netlist $(BUILD)/band_channel/final.v --band-spef $(BUILD)/band_channel/final.spef \
  --stitcher-netlist $(BUILD)/stitcher/final.v --stitcher-spef $(BUILD)/stitcher/final.spef \
  --threads $(TIMING_THREADS)
FLAT_B0_INPUTS = --top-netlist $(BUILD)/sbc_top/b0/final.v --top-spef $(BUILD)/sbc_top/b0/final.spef \
  --band-netlist $(BUILD)/band_channel/b0/final.v --band-spef $(BUILD)/band_channel/b0/final.spef \
  --stitcher-netlist $(BUILD)/stitcher/b0/final.v --stitcher-spef $(BUILD)/stitcher/b0/final.spef \
  --threads $(TIMING_THREADS)
B0_TOP_ODB ?= $(BUILD)/sbc_top/final.odb
B0_TOP_SPEF ?= $(BUILD)/sbc_top/final.spef

.PHONY: flat_timing flat_timing_bad flat_timing_unclocked_bad flat_timing_b0
.PHONY: b0_preview b0_preview_bad b0_preview_unclocked_bad check_cells check_cells_bad
.PHONY: mutant_proofs mutant_proofs_bad

flat_timing:
	python3 scripts/flat_timing $(FLAT_INPUTS) --build $(CHECKS_DIR)/flat_timing

# The B0 databases of every level with the top's B0 constraints.
flat_timing_b0:
	python3 scripts/flat_timing $(FLAT_B0_INPUTS) --sdc-prefix sbc_top.b0 --build $(CHECKS_DIR)/flat_timing_b0

# Band channel 3 with its clock buffers derated to 1.7 must fail the flat skew.
flat_timing_bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/flat_timing $(FLAT_INPUTS) --corners slow --modes func \
	  --extra-sdc tests/cases/flat_timing_skew.sdc --build $(CHECKS_DIR)/flat_timing_bad \
	  > $(CHECKS_DIR)/flat_timing_bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  func SS flat skew clk_sample' $(CHECKS_DIR)/flat_timing_bad.log && \
	   grep -q '^FLAT TIMING FAIL' $(CHECKS_DIR)/flat_timing_bad.log; then \
	  echo "flat_timing failed on the slowed band channel clock, as it must"; \
	else \
	  tail -n 30 $(CHECKS_DIR)/flat_timing_bad.log; \
	  echo "flat_timing did not fail on the slowed band channel clock"; exit 1; \
	fi

# With scan_en held at 1 on its port again, every register behind a clock gate loses its clock in
# shift mode, and its scan input its constraint.
flat_timing_unclocked_bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/flat_timing $(FLAT_INPUTS) --corners slow --modes shift \
	  --extra-sdc tests/cases/scan_enable_port_held.sdc --build $(CHECKS_DIR)/flat_timing_unclocked_bad \
	  > $(CHECKS_DIR)/flat_timing_unclocked_bad.log 2>&1; \
	status=$$?; log=$(CHECKS_DIR)/flat_timing_unclocked_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  shift SS register clock pins without a clock arrival: .*u_band0 [1-9]' $$log && \
	   grep -q '^FAIL  shift SS registers with an unconstrained data pin: .*u_band0 [1-9]' $$log && \
	   grep -q '^FLAT TIMING FAIL' $$log; then \
	  grep '^FAIL  shift SS registers\? ' $$log; \
	  echo "flat_timing failed on scan_en held at its port, as it must"; \
	else \
	  tail -n 30 $$log; \
	  echo "flat_timing did not fail on scan_en held at its port"; exit 1; \
	fi

b0_preview:
	python3 scripts/b0_preview --build-root $(BUILD) --odb sbc_top=$(B0_TOP_ODB) --spef sbc_top=$(B0_TOP_SPEF) \
	  --threads $(TIMING_THREADS) --build $(CHECKS_DIR)/b0_preview

# Parasitics for a single net of the band channel must stop the measurement.
b0_preview_bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/b0_preview --build-root $(BUILD) --levels band_channel --corners fast --modes func \
	  --spef band_channel=tests/cases/b0_preview_one_net.spef --threads $(TIMING_THREADS) \
	  --build $(CHECKS_DIR)/b0_preview_bad \
	  > $(CHECKS_DIR)/b0_preview_bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  band_channel func fast: .* have no parasitics' $(CHECKS_DIR)/b0_preview_bad.log && \
	   grep -q '^B0 PREVIEW INCOMPLETE' $(CHECKS_DIR)/b0_preview_bad.log; then \
	  echo "b0_preview stopped on parasitics for one net, as it must"; \
	else \
	  tail -n 30 $(CHECKS_DIR)/b0_preview_bad.log; \
	  echo "b0_preview did not stop on parasitics for one net"; exit 1; \
	fi

# The band channel with scan_en held at 1 on its port again must fail both counts in shift mode.
b0_preview_unclocked_bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/b0_preview --build-root $(BUILD) --levels band_channel --corners fast --modes shift \
	  --extra-sdc tests/cases/scan_enable_port_held.sdc --threads $(TIMING_THREADS) \
	  --build $(CHECKS_DIR)/b0_preview_unclocked_bad > $(CHECKS_DIR)/b0_preview_unclocked_bad.log 2>&1; \
	status=$$?; log=$(CHECKS_DIR)/b0_preview_unclocked_bad.log; \
	if [ $$status -ne 0 ] && \
	   grep -q '^FAIL  band_channel shift FF register clock pins without a clock arrival: [1-9]' $$log && \
	   grep -q '^FAIL  band_channel shift FF registers with an unconstrained data pin: [1-9]' $$log && \
	   grep -q '^B0 PREVIEW INCOMPLETE' $$log; then \
	  grep '^FAIL  band_channel shift FF registers\? ' $$log; \
	  echo "b0_preview failed on scan_en held at its port, as it must"; \
	else \
	  tail -n 30 $$log; \
	  echo "b0_preview did not fail on scan_en held at its port"; exit 1; \
	fi

check_cells:
	@mkdir -p $(CHECKS_DIR)/check_cells
	@failed=""; \
	for level in $(CELL_LEVELS); do \
	  CHECK_ODB=$(BUILD)/$$level/final.odb $(CHECKS_OPENROAD) scripts/check_cells.tcl \
	    > $(CHECKS_DIR)/check_cells/$$level.txt 2>&1 || failed="$$failed $$level"; \
	  grep -v '^\[INFO' $(CHECKS_DIR)/check_cells/$$level.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "check_cells failed for$$failed"; exit 1; fi

# A band channel with SLVT swapped in for 35% of its cells must fail.
check_cells_bad:
	@mkdir -p $(CHECKS_DIR)/check_cells
	CHECK_ODB=$(BUILD)/band_channel/final.odb DAMAGED_ODB=$(CHECKS_DIR)/check_cells/band_channel_slvt.odb \
	  $(CHECKS_OPENROAD) tests/cases/check_cells_slvt.tcl > $(CHECKS_DIR)/check_cells/damage.log 2>&1
	@if CHECK_ODB=$(CHECKS_DIR)/check_cells/band_channel_slvt.odb $(CHECKS_OPENROAD) scripts/check_cells.tcl \
	    > $(CHECKS_DIR)/check_cells/band_channel_slvt.txt 2>&1; then \
	  cat $(CHECKS_DIR)/check_cells/band_channel_slvt.txt; \
	  echo "check_cells passed a band channel with SLVT swapped in"; exit 1; \
	elif grep -q '^FAIL  SLVT' $(CHECKS_DIR)/check_cells/band_channel_slvt.txt; then \
	  grep FAIL $(CHECKS_DIR)/check_cells/band_channel_slvt.txt; \
	  echo "check_cells failed on the band channel with SLVT swapped in, as it must"; \
	else \
	  tail -n 20 $(CHECKS_DIR)/check_cells/band_channel_slvt.txt; \
	  echo "check_cells failed on the band channel with SLVT swapped in, but not on SLVT"; exit 1; \
	fi

# RTL CHANGES THAT NO RUN CAN SEE
# Formal proofs that three changes of the frozen RTL leave every output as it was. The decimator's
# proof takes several minutes.
mutant_proofs:
	python3 scripts/mutant_proofs --build $(CHECKS_DIR)/mutant_proofs

# Each proof must find a counterexample once its change shows: a check that starts after the first
# possible decimator overflow, a lost reset of the overlap frame state, and a two-cycle reset.
mutant_proofs_bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/mutant_proofs --bad --build $(CHECKS_DIR)/mutant_proofs_bad \
	  > $(CHECKS_DIR)/mutant_proofs_bad.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  decimator_check: .*counterexample' $(CHECKS_DIR)/mutant_proofs_bad.log && \
	   grep -q '^FAIL  overlap_pointer: .*counterexample' $(CHECKS_DIR)/mutant_proofs_bad.log && \
	   grep -q '^FAIL  phasor_band: .*counterexample' $(CHECKS_DIR)/mutant_proofs_bad.log && \
	   grep -q '^MUTANT PROOFS FAIL' $(CHECKS_DIR)/mutant_proofs_bad.log; then \
	  echo "mutant_proofs found a counterexample to every bad variant, as it must"; \
	else \
	  tail -n 20 $(CHECKS_DIR)/mutant_proofs_bad.log; \
	  echo "mutant_proofs did not fail on every bad variant"; exit 1; \
	fi
