# TOP LEVEL (sbc_top)

TOP_DIR      := $(BUILD)/sbc_top
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR  := $(TOP_PLATFORM)/lib/NLDM
TOP_THREADS  ?= 4
TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_THREADS)

top_cell_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(TOP_LIB_DIR)/asap7sc7p5t_$(group)_LVT_$(1)_nldm_*.lib*))
TOP_SS_CELL_LIBS := $(call top_cell_libs,SS)
TOP_FF_CELL_LIBS := $(call top_cell_libs,FF)

# The port driver of the constraints is an RVT buffer, so its library is loaded for timing
# only and its cells are kept out of the netlist.
TOP_SS_DRIVER_LIB := $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
TOP_FF_DRIVER_LIB := $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# PARTITION VIEWS
# A partition's own views (abstract, slow and fast Liberty) win once all three exist; until then
# the top runs on an empty stand-in of the partition's outline, written below into its own build
# folder, with one Liberty file for both corners.
TOP_PARTITIONS      := band_channel stitcher
TOP_SIZE_band_channel  ?= 73.98 147.96
TOP_SIZE_stitcher      ?= 168.48 112.32
TOP_EDGES_band_channel := bottom adc_*
TOP_EDGES_stitcher     := left band* left phasor* top wb_*
TOP_DEFAULT_EDGE_band_channel := top
TOP_DEFAULT_EDGE_stitcher     := bottom
TOP_RTL_band_channel := rtl/band/band_channel.v
TOP_RTL_stitcher     := rtl/stitcher/stitcher.v

top_real_views = $(and $(wildcard $(BUILD)/$(1)/views/$(1).lef),$(wildcard $(BUILD)/$(1)/views/$(1)_slow.lib),$(wildcard $(BUILD)/$(1)/views/$(1)_fast.lib))
top_lef = $(if $(call top_real_views,$(1)),$(BUILD)/$(1)/views/$(1).lef,$(TOP_DIR)/abstract/$(1).lef)
top_lib = $(if $(call top_real_views,$(1)),$(BUILD)/$(1)/views/$(1)_$(2).lib,$(TOP_DIR)/abstract/$(1).lib)
top_ports_source = $(or $(wildcard $(TOP_RTL_$(1))),$(TOP_DIR)/stub/$(1).v)

TOP_PARTITION_LEFS    := $(foreach p,$(TOP_PARTITIONS),$(call top_lef,$(p)))
TOP_SS_PARTITION_LIBS := $(foreach p,$(TOP_PARTITIONS),$(call top_lib,$(p),slow))
TOP_FF_PARTITION_LIBS := $(foreach p,$(TOP_PARTITIONS),$(call top_lib,$(p),fast))
TOP_PARTITION_LIBS    := $(sort $(TOP_SS_PARTITION_LIBS) $(TOP_FF_PARTITION_LIBS))

$(TOP_DIR)/abstract/%.ports.v:
	@mkdir -p $(@D)
	yosys -q -p "read_verilog -sv -lib $(call top_ports_source,$*); write_verilog -blackboxes -noattr $@"

$(TOP_DIR)/abstract/%.lef $(TOP_DIR)/abstract/%.lib: $(TOP_DIR)/abstract/%.ports.v flow/top_abstract.tcl
	PLATFORM_DIR=$(TOP_PLATFORM) ABSTRACT_DESIGN=$* ABSTRACT_SIZE="$(TOP_SIZE_$*)" \
	ABSTRACT_PORTS=$< ABSTRACT_EDGES="$(TOP_EDGES_$*)" ABSTRACT_DEFAULT_EDGE=$(TOP_DEFAULT_EDGE_$*) \
	ABSTRACT_LEF=$(TOP_DIR)/abstract/$*.lef ABSTRACT_LIB=$(TOP_DIR)/abstract/$*.lib \
	ABSTRACT_BUDGET_PS=500 \
	$(TOP_OPENROAD) flow/top_abstract.tcl > $(TOP_DIR)/abstract/$*.log 2>&1

# SYNTHESIS
# The partitions' synthesis script runs here with the top's settings in flow/top.cfg.tcl. It
# reads unzipped slow-corner cell views from the level's own lib folder.
TOP_RTL := $(if $(wildcard rtl/top/sbc_top.v),$(wildcard rtl/top/*.v),$(TOP_DIR)/stub/sbc_top.v) \
           $(wildcard rtl/common/*.v)
$(TOP_DIR)/lib/done: $(TOP_SS_CELL_LIBS)
	@mkdir -p $(@D)
	for lib in $^; do gunzip -c -f $$lib > $(@D)/$$(basename $$lib .gz); done
	touch $@

$(TOP_DIR)/synth.v: $(TOP_RTL) $(TOP_SS_PARTITION_LIBS) $(TOP_DIR)/lib/done flow/synth.tcl flow/abc_delay.script \
                    flow/top.cfg.tcl
	@mkdir -p $(TOP_DIR)/reports $(TOP_DIR)/logs
	LEVEL=top OUT=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" PARTITION_LIBS="$(TOP_SS_PARTITION_LIBS)" \
	yosys -q -l $(TOP_DIR)/logs/synth.log -c flow/synth.tcl

# PLACE AND ROUTE STAGES
# Each stage runs through the root Makefile's run_stage, so it is redone only when the contents
# of its inputs change, the partition views included. Detailed routing takes more threads when
# it runs alone.
TOP_DRT_THREADS ?= 8
TOP_OPENROAD_DRT := openroad -exit -no_init -threads $(TOP_DRT_THREADS)

TOP_ENV = PLATFORM_DIR=$(TOP_PLATFORM) FLOW_DIR=flow TOP_DIR=$(TOP_DIR) \
          SS_LIBS="$(TOP_SS_CELL_LIBS) $(TOP_SS_DRIVER_LIB) $(TOP_SS_PARTITION_LIBS)" \
          FF_LIBS="$(TOP_FF_CELL_LIBS) $(TOP_FF_DRIVER_LIB) $(TOP_FF_PARTITION_LIBS)" \
          SS_PARTITION_LIBS="$(TOP_SS_PARTITION_LIBS)" FF_PARTITION_LIBS="$(TOP_FF_PARTITION_LIBS)" \
          PARTITION_LEFS="$(TOP_PARTITION_LEFS)" DONT_USE_CELLS="$(TOP_DONT_USE)" \
          FUNC_SDC=constraints/sbc_top.func.sdc SHIFT_SDC=constraints/sbc_top.shift.sdc

TOP_VIEWS  := $(TOP_PARTITION_LEFS) $(TOP_PARTITION_LIBS)
TOP_COMMON := flow/top_setup.tcl flow/top_report.tcl constraints/sbc_top.func.sdc \
              constraints/sbc_top.shift.sdc $(TOP_VIEWS)

# Each stage is timed in both modes at SS (setup) and FF (hold).
top_reports = $(foreach mode,func shift,&& $(TOP_ENV) REPORT_STAGE=$(1) REPORT_MODE=$(mode) \
              REPORT_SDC=constraints/sbc_top.$(mode).sdc $(TOP_OPENROAD) flow/top_report.tcl)

.PHONY: sbc_top.floorplan sbc_top.pdn sbc_top.place sbc_top.cts sbc_top.grt sbc_top.route sbc_top.eco sbc_top.flathold \
        sbc_top.final

sbc_top.floorplan: $(TOP_DIR)/synth.v $(TOP_VIEWS)
	$(call run_stage,sbc_top,floorplan,$(TOP_DIR)/synth.v flow/top_floorplan.tcl flow/top_routing.tcl flow/top_scan.tcl flow/scan_stitch.tcl $(TOP_COMMON),\
	  $(TOP_DIR)/floorplan.odb,\
	  rm -f $(TOP_DIR)/floorplan.odb && $(TOP_ENV) NETLIST=$(TOP_DIR)/synth.v $(TOP_OPENROAD) flow/top_floorplan.tcl)

sbc_top.pdn: sbc_top.floorplan
	$(call run_stage,sbc_top,pdn,$(TOP_DIR)/floorplan.odb flow/top_pdn.tcl $(TOP_COMMON),\
	  $(TOP_DIR)/pdn.odb,\
	  rm -f $(TOP_DIR)/pdn.odb && $(TOP_ENV) $(TOP_OPENROAD) flow/top_pdn.tcl)

sbc_top.place: sbc_top.pdn
	$(call run_stage,sbc_top,place,$(TOP_DIR)/pdn.odb flow/top_place.tcl flow/top_repeaters.tcl flow/top_scan.tcl flow/scan_stitch.tcl $(TOP_COMMON),\
	  $(TOP_DIR)/place.odb,\
	  rm -f $(TOP_DIR)/place.odb && $(TOP_ENV) $(TOP_OPENROAD) flow/top_place.tcl $(call top_reports,place))

sbc_top.cts: sbc_top.place
	$(call run_stage,sbc_top,cts,$(TOP_DIR)/place.odb flow/top_cts.tcl flow/top_shift_hold.tcl flow/top_clock.tcl $(TOP_COMMON),\
	  $(TOP_DIR)/cts.odb,\
	  rm -f $(TOP_DIR)/cts.odb && $(TOP_ENV) $(TOP_OPENROAD) flow/top_cts.tcl && \
	  $(TOP_ENV) HOLD_ODB=$(TOP_DIR)/cts.odb $(TOP_OPENROAD) flow/top_shift_hold.tcl $(call top_reports,cts))

sbc_top.grt: sbc_top.cts
	$(call run_stage,sbc_top,grt,$(TOP_DIR)/cts.odb flow/top_grt.tcl flow/top_slew.tcl flow/top_routing.tcl flow/top_clock_spacing.tcl flow/top_clock.tcl $(TOP_COMMON),\
	  $(TOP_DIR)/grt.odb,\
	  rm -f $(TOP_DIR)/grt.odb && $(TOP_ENV) $(TOP_OPENROAD) flow/top_grt.tcl $(call top_reports,grt))

# Detailed routing, three rounds of boundary clock balancing on flat arrivals, then hold repair
# on the extracted wires in two sessions of their own, first with the functional constraints
# and then with the shift constraints. Each balancing round times the routed top flat with the
# partitions' final netlists and parasitics, one corner a session; the flat check's own verdict
# is not read there, since the window still fails before balancing.
TOP_FLAT_PARTITIONS := $(foreach p,$(TOP_PARTITIONS),$(BUILD)/$(p)/final.v $(BUILD)/$(p)/final.spef)
top_flat_arrivals = rm -rf $(TOP_DIR)/$(2)_flat && \
  { $(foreach corner,slow fast,python3 scripts/flat_timing --top-netlist $(TOP_DIR)/$(1).v \
      --top-spef $(TOP_DIR)/$(1).spef --corners $(corner) --modes func --build $(TOP_DIR)/$(2)_flat \
      > $(TOP_DIR)/logs/$(2)_flat_$(corner).log 2>&1 &) wait; }
top_balance_round = $(call top_flat_arrivals,$(1),$(2)) && \
  $(TOP_ENV) BALANCE_INPUT=$(1) BALANCE_OUTPUT=$(2) BALANCE_FLAT=$(TOP_DIR)/$(2)_flat BALANCE_PLANNER=scripts/balance_plan.py \
  $(TOP_OPENROAD_DRT) flow/top_route_balance.tcl

sbc_top.route: sbc_top.grt
	$(call run_stage,sbc_top,route,$(TOP_DIR)/grt.odb flow/top_drt.tcl flow/top_route_balance.tcl flow/top_route_hold.tcl flow/top_route_retry.tcl flow/top_slew.tcl flow/top_routing.tcl flow/top_clock_spacing.tcl flow/top_clock.tcl scripts/flat_timing scripts/flat_timing.tcl scripts/balance_plan.py $(TOP_FLAT_PARTITIONS) $(TOP_COMMON),\
	  $(TOP_DIR)/route.odb,\
	  rm -f $(TOP_DIR)/route.odb && $(TOP_ENV) $(TOP_OPENROAD_DRT) flow/top_drt.tcl && \
	  $(call top_balance_round,drt,balance1) && \
	  $(call top_balance_round,balance1,balance2) && \
	  $(call top_balance_round,balance2,balance) && \
	  $(TOP_ENV) HOLD_MODE=func $(TOP_OPENROAD_DRT) flow/top_route_hold.tcl && \
	  $(TOP_ENV) HOLD_MODE=shift $(TOP_OPENROAD_DRT) flow/top_route_hold.tcl $(call top_reports,route))

# Routed ECO: nets still over the slew limit on the extracted wires, and nets that the router
# left with a marker, are mended and routed again alone (flow/top_route_eco.tcl).
sbc_top.eco: sbc_top.route
	$(call run_stage,sbc_top,eco,$(TOP_DIR)/route.odb $(TOP_DIR)/route.spef flow/top_route_eco.tcl flow/top_route_retry.tcl flow/top_slew.tcl flow/top_routing.tcl flow/top_clock.tcl $(TOP_COMMON),\
	  $(TOP_DIR)/eco.odb,\
	  rm -f $(TOP_DIR)/eco.odb && $(TOP_ENV) $(TOP_OPENROAD_DRT) flow/top_route_eco.tcl)

# Flat hold repair: the top's own hold repair reads the partitions through their views, which
# read boundary paths a few picoseconds better than flat timing with the partitions' netlists and
# parasitics. Flat sessions at FF in each mode (flow/top_flat_points.tcl) list the pins where the
# top can add delay, and flow/top_flat_hold.tcl adds buffers there and routes them. A second pair
# of flat sessions on the result is kept for the record.
TOP_FLAT_HOLD_TARGET_PS ?= 2.0
TOP_FLAT_HOLD_SETUP_FLOOR_PS ?= 20.0
TOP_FLAT_SDC_PREFIX ?= constraints/sbc_top.
TOP_FLAT_BAND ?= $(BUILD)/band_channel/final
TOP_FLAT_STITCHER ?= $(BUILD)/stitcher/final
top_flat_points_env = PLATFORM_DIR=$(TOP_PLATFORM) POINTS_TARGET_PS=$(TOP_FLAT_HOLD_TARGET_PS) \
  POINTS_BAND_NETLIST=$(TOP_FLAT_BAND).v POINTS_BAND_SPEF=$(TOP_FLAT_BAND).spef \
  POINTS_STITCHER_NETLIST=$(TOP_FLAT_STITCHER).v POINTS_STITCHER_SPEF=$(TOP_FLAT_STITCHER).spef
top_flat_points = { $(foreach mode,func shift,$(top_flat_points_env) POINTS_CORNER=fast \
    POINTS_TOP_NETLIST=$(TOP_DIR)/$(1).v POINTS_TOP_SPEF=$(TOP_DIR)/$(1).spef \
    POINTS_SDC=$(TOP_FLAT_SDC_PREFIX)$(mode).sdc POINTS_OUTPUT=$(TOP_DIR)/reports/$(2)_$(mode).points \
    sta -no_init -no_splash -exit -threads 2 flow/top_flat_points.tcl > $(TOP_DIR)/logs/$(2)_$(mode).log 2>&1 &) wait; } && \
  $(foreach mode,func shift,grep -q '^END ' $(TOP_DIR)/reports/$(2)_$(mode).points &&) true

sbc_top.flathold: sbc_top.eco
	$(call run_stage,sbc_top,flathold,$(TOP_DIR)/eco.odb $(TOP_DIR)/eco.spef flow/top_flat_hold.tcl flow/top_flat_points.tcl flow/top_route_retry.tcl flow/top_routing.tcl flow/top_clock.tcl $(TOP_FLAT_PARTITIONS) $(TOP_COMMON),\
	  $(TOP_DIR)/flathold.odb,\
	  rm -f $(TOP_DIR)/flathold.odb && \
	  $(TOP_ENV) FLAT_HOLD_STEP=netlist FLAT_HOLD_INPUT=eco FLAT_HOLD_OUTPUT=flathold $(TOP_OPENROAD) flow/top_flat_hold.tcl && \
	  $(call top_flat_points,eco,flathold_in) && \
	  $(TOP_ENV) FLAT_HOLD_STEP=repair FLAT_HOLD_MODE=func FLAT_HOLD_INPUT=eco FLAT_HOLD_OUTPUT=flathold_func \
	    FLAT_HOLD_TARGET_PS=$(TOP_FLAT_HOLD_TARGET_PS) FLAT_HOLD_SETUP_FLOOR_PS=$(TOP_FLAT_HOLD_SETUP_FLOOR_PS) \
	    FLAT_HOLD_BUFFER=BUFx2_ASAP7_75t_L FLAT_HOLD_DEFERRED=$(TOP_DIR)/reports/flathold_deferred.points \
	    FLAT_HOLD_POINTS="$(TOP_DIR)/reports/flathold_in_func.points $(TOP_DIR)/reports/flathold_in_shift.points" \
	    $(TOP_OPENROAD_DRT) flow/top_flat_hold.tcl && \
	  if grep -q '^POINT' $(TOP_DIR)/reports/flathold_deferred.points; then \
	    $(TOP_ENV) FLAT_HOLD_STEP=repair FLAT_HOLD_MODE=shift FLAT_HOLD_INPUT=flathold_func FLAT_HOLD_OUTPUT=flathold \
	      FLAT_HOLD_TARGET_PS=$(TOP_FLAT_HOLD_TARGET_PS) FLAT_HOLD_SETUP_FLOOR_PS=$(TOP_FLAT_HOLD_SETUP_FLOOR_PS) \
	      FLAT_HOLD_BUFFER=BUFx2_ASAP7_75t_L FLAT_HOLD_DEFERRED=$(TOP_DIR)/reports/flathold_deferred_shift.points \
	      FLAT_HOLD_POINTS=$(TOP_DIR)/reports/flathold_deferred.points $(TOP_OPENROAD_DRT) flow/top_flat_hold.tcl; \
	  else \
	    for kind in odb spef v; do cp $(TOP_DIR)/flathold_func.$$kind $(TOP_DIR)/flathold.$$kind; done; \
	  fi && \
	  $(call top_flat_points,flathold,flathold_out))

# The partitions' GDS files are merged in where they exist.
TOP_PARTITION_GDS = $(wildcard $(foreach p,$(TOP_PARTITIONS),$(BUILD)/$(p)/final.gds))
sbc_top.final: sbc_top.flathold
	$(call run_stage,sbc_top,final,$(TOP_DIR)/flathold.odb flow/top_finish.tcl flow/top_routing.tcl flow/top_clock.tcl flow/top_image.py $(TOP_COMMON) $(TOP_PARTITION_GDS),\
	  $(TOP_DIR)/final.gds,\
	  rm -f $(TOP_DIR)/final.gds && $(TOP_ENV) PARTITION_GDS="$(TOP_PARTITION_GDS)" $(TOP_OPENROAD) flow/top_finish.tcl $(call top_reports,final))

# CHECKS
sbc_top.check_floorplan: sbc_top.place
	CHECK_ODB=$(TOP_DIR)/place.odb $(TOP_OPENROAD) scripts/check_top_floorplan.tcl > $(TOP_DIR)/reports/check_floorplan.txt 2>&1; \
	status=$$?; cat $(TOP_DIR)/reports/check_floorplan.txt; exit $$status

# The same check on the finished layout covers the routing in the keep-out and the layers.
sbc_top.check_layout: sbc_top.final
	CHECK_ODB=$(TOP_DIR)/final.odb $(TOP_OPENROAD) scripts/check_top_floorplan.tcl > $(TOP_DIR)/reports/check_layout.txt 2>&1; \
	status=$$?; cat $(TOP_DIR)/reports/check_layout.txt; exit $$status

# The check must fail on a copy of the placed top with a wide channel, a pin on the wrong edge,
# a cell and a wire in the keep-out, a broken own chain and a functional load on a scan input.
sbc_top.check_floorplan_bad: sbc_top.place
	TOP_DIR=$(TOP_DIR) $(TOP_OPENROAD) flow/top_damage_floorplan.tcl > $(TOP_DIR)/logs/damage.log 2>&1
	@if CHECK_ODB=$(TOP_DIR)/damaged.odb $(TOP_OPENROAD) scripts/check_top_floorplan.tcl \
	    > $(TOP_DIR)/reports/check_floorplan_damaged.txt 2>&1; then \
	  cat $(TOP_DIR)/reports/check_floorplan_damaged.txt; \
	  echo "check_top_floorplan passed a damaged floorplan"; exit 1; \
	else \
	  grep FAIL $(TOP_DIR)/reports/check_floorplan_damaged.txt; \
	  echo "check_top_floorplan failed on the damaged floorplan, as it must"; \
	fi

.PHONY: sbc_top sbc_top.abstracts sbc_top.synth sbc_top.check_floorplan sbc_top.check_floorplan_bad \
        sbc_top.check_layout sbc_top.clean
sbc_top: sbc_top.final
sbc_top.abstracts: $(TOP_PARTITION_LEFS) $(TOP_PARTITION_LIBS)
sbc_top.synth: $(TOP_DIR)/synth.v

sbc_top.clean:
	rm -rf $(TOP_DIR)/abstract $(TOP_DIR)/lib $(TOP_DIR)/reports $(TOP_DIR)/logs $(TOP_DIR)/*.odb \
	  $(TOP_DIR)/*.sha256 $(TOP_DIR)/final.* $(TOP_DIR)/*.spef $(TOP_DIR)/synth.v $(TOP_DIR)/abc.constr

# STAND-IN VIEWS FOR AN EARLY RUN
# Sign-off names one Liberty file per corner. The stand-in's half-period port budget is the slow
# corner's; the typical and fast copies scale it to 70% and 50% so that each corner has its own
# view, as the routed partitions will.
EARLY_BUDGET_typical := 350
EARLY_BUDGET_fast    := 250
.PHONY: sbc_top.early_views
sbc_top.early_views: $(TOP_DIR)/abstract/band_channel.lef $(TOP_DIR)/abstract/stitcher.lef
	@mkdir -p $(TOP_DIR)/early_views
	for partition in band_channel stitcher; do \
	  cp $(TOP_DIR)/abstract/$$partition.lef $(TOP_DIR)/early_views/$$partition.lef; \
	  cp $(TOP_DIR)/abstract/$$partition.lib $(TOP_DIR)/early_views/$${partition}_slow.lib; \
	  sed 's/values ("500")/values ("$(EARLY_BUDGET_typical)")/' $(TOP_DIR)/abstract/$$partition.lib \
	    > $(TOP_DIR)/early_views/$${partition}_typical.lib; \
	  sed 's/values ("500")/values ("$(EARLY_BUDGET_fast)")/' $(TOP_DIR)/abstract/$$partition.lib \
	    > $(TOP_DIR)/early_views/$${partition}_fast.lib; \
	done
