# HAND-OFF
# The views of every level for A0 and B0, under $(HANDOFF_DIR)/LEVEL/REV. The rules depend on
# the finished files and never on a flow stage, so a missing or stale input stops the hand-off
# with a message instead of starting a build. HANDOFF_FROM_LEVEL_REV points a level at another
# folder laid out like its build folder.

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_LEVELS := band_channel stitcher sbc_top
HANDOFF_PARTITIONS := band_channel stitcher
HANDOFF_REVS := a0 b0
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEW_ss := slow
HANDOFF_VIEW_tt := typical
HANDOFF_VIEW_ff := fast

# SOURCES
# $(1) level, $(2) rev, $(3) corner or mode
handoff_from = $(or $(HANDOFF_FROM_$(1)_$(2)),$(BUILD)/$(1)$(if $(filter b0,$(2)),/b0))
handoff_out = $(HANDOFF_DIR)/$(1)/$(2)
handoff_maker = $(if $(filter b0,$(2)),$(1).b0,$(if $(filter sbc_top,$(1)),sbc_top.final,$(1).views))
handoff_sdc = constraints/$(1)$(if $(filter b0,$(2)),.b0).$(3).sdc
handoff_lib = $(call handoff_from,$(1),$(2))/views/$(1)_$(HANDOFF_VIEW_$(3)).lib
handoff_partition_libs = $(foreach p,$(HANDOFF_PARTITIONS),$(call handoff_lib,$(p),$(2),$(3)))
handoff_data = $(addprefix $(call handoff_from,$(1),$(2))/,final.odb final.gds final.v final.spef)
handoff_views = $(if $(filter sbc_top,$(1)),\
  $(foreach c,$(HANDOFF_CORNERS),$(call handoff_partition_libs,$(1),$(2),$(c))),\
  $(call handoff_from,$(1),$(2))/views/$(1).lef $(foreach c,$(HANDOFF_CORNERS),$(call handoff_lib,$(1),$(2),$(c))))
handoff_files = $(addprefix $(call handoff_out,$(1),$(2))/,$(1).gds $(1).lef $(1).v $(1).func.sdc $(1).shift.sdc \
  $(foreach c,$(HANDOFF_CORNERS),$(1)_$(c).lib $(1)_$(c).spef))

# INPUT CHECK
# Runs ahead of every copy. A partition's views must be newer than its final database, and
# the top's final database newer than the partition views it was built on.
# $(1) level, $(2) rev
define handoff_check_rule
.PHONY: handoff.$(1).$(2).inputs
handoff.$(1).$(2).inputs:
	@status=0; \
	for file in $(call handoff_data,$(1),$(2)) $(call handoff_views,$(1),$(2)); do \
	  if [ ! -s $$$$file ]; then \
	    echo "handoff $(1) $(2): missing $$$$file (written by make $(call handoff_maker,$(1),$(2))$(if $(filter sbc_top,$(1)), and the partitions' views))"; \
	    status=1; \
	  fi; \
	done; \
	for file in $(call handoff_sdc,$(1),$(2),func) $(call handoff_sdc,$(1),$(2),shift); do \
	  [ -s $$$$file ] || { echo "handoff $(1) $(2): missing constraints $$$$file"; status=1; }; \
	done; \
	database=$(call handoff_from,$(1),$(2))/final.odb; \
	for file in $(call handoff_views,$(1),$(2)); do \
	  [ -s $$$$file ] && [ -s $$$$database ] || continue; \
	  if [ $$$$file $(if $(filter sbc_top,$(1)),-nt,-ot) $$$$database ]; then \
	    echo "handoff $(1) $(2): $$$$file is $(if $(filter sbc_top,$(1)),newer than $$$$database; rebuild the top,older than $$$$database; rebuild the views)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$$$status
endef

# COPIES
# $(1) output, $(2) input, $(3) level, $(4) rev
define handoff_copy_rule
$(1): $(wildcard $(2)) | handoff.$(3).$(4).inputs
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# TOP ABSTRACT AND TIMING MODEL
# Written from the top's final database, one corner a session, against the partition views of
# the same revision.
# $(1) rev, $(2) corner
define handoff_top_lib_rule
$(call handoff_out,sbc_top,$(1))/sbc_top_$(2).lib: $(wildcard $(call handoff_from,sbc_top,$(1))/final.odb \
    $(call handoff_from,sbc_top,$(1))/final.spef $(call handoff_partition_libs,sbc_top,$(1),$(2))) \
    $(call handoff_sdc,sbc_top,$(1),func) scripts/handoff_top_views.tcl | handoff.sbc_top.$(1).inputs
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	HANDOFF_ODB=$(call handoff_from,sbc_top,$(1))/final.odb HANDOFF_SPEF=$(call handoff_from,sbc_top,$(1))/final.spef \
	HANDOFF_SDC=$(call handoff_sdc,sbc_top,$(1),func) HANDOFF_CORNER=$(HANDOFF_VIEW_$(2)) \
	HANDOFF_PARTITION_LIBS="$(call handoff_partition_libs,sbc_top,$(1),$(2))" HANDOFF_LIB=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_top_views.tcl > $(HANDOFF_DIR)/logs/sbc_top_$(1)_$(2).log 2>&1 || \
	  { tail -n 20 $(HANDOFF_DIR)/logs/sbc_top_$(1)_$(2).log; rm -f $$@; exit 1; }
endef

# $(1) rev
define handoff_top_lef_rule
$(call handoff_out,sbc_top,$(1))/sbc_top.lef: $(wildcard $(call handoff_from,sbc_top,$(1))/final.odb) \
    scripts/handoff_top_views.tcl | handoff.sbc_top.$(1).inputs
	@mkdir -p $$(@D) $(HANDOFF_DIR)/logs
	HANDOFF_ODB=$(call handoff_from,sbc_top,$(1))/final.odb HANDOFF_LEF=$$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_top_views.tcl > $(HANDOFF_DIR)/logs/sbc_top_$(1)_lef.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_DIR)/logs/sbc_top_$(1)_lef.log; rm -f $$@; exit 1; }
endef

# MANIFEST
# Each file with its digest and source, the notes on the SPEF corners, the constraints and the
# SRAM models, and whether the level's last sign-off run read this GDS. A new sign-off report
# rewrites it.
handoff_signoff = $(BUILD)/signoff/$(1)$(if $(filter b0,$(2)),_b0)/report.json
handoff_signoff_gds = build/$(1)$(if $(filter b0,$(2)),/b0)/final.gds
handoff_lef_source = $(if $(filter sbc_top,$(1)),"abstract of $(call handoff_from,$(1),$(2))/final.odb with the keep-out cut below M6",$(call handoff_from,$(1),$(2))/views/$(1).lef)
handoff_lib_source = $(if $(filter sbc_top,$(1)),"timing model of $(call handoff_from,$(1),$(2))/final.odb with $(notdir $(call handoff_partition_libs,$(1),$(2),$(3)))",$(call handoff_lib,$(1),$(2),$(3)))

# $(1) level, $(2) rev
define handoff_manifest_rule
.PHONY: handoff.$(1).$(2)
handoff.$(1).$(2): $(call handoff_out,$(1),$(2))/manifest.txt

$(call handoff_out,$(1),$(2))/manifest.txt: $(call handoff_files,$(1),$(2)) scripts/handoff_manifest \
    $(wildcard $(call handoff_signoff,$(1),$(2)))
	python3 scripts/handoff_manifest --level $(1) --rev $(2) --folder $(call handoff_out,$(1),$(2)) \
	  --signoff $(call handoff_signoff,$(1),$(2)) --signoff-gds $(call handoff_signoff_gds,$(1),$(2)) \
	  $(1).gds=$(call handoff_from,$(1),$(2))/final.gds \
	  $(1).lef=$(call handoff_lef_source,$(1),$(2)) \
	  $(1).v=$(call handoff_from,$(1),$(2))/final.v \
	  $(1).func.sdc=$(call handoff_sdc,$(1),$(2),func) \
	  $(1).shift.sdc=$(call handoff_sdc,$(1),$(2),shift) \
	  $(foreach c,$(HANDOFF_CORNERS),$(1)_$(c).lib=$(call handoff_lib_source,$(1),$(2),$(c))) \
	  $(foreach c,$(HANDOFF_CORNERS),$(1)_$(c).spef="copy of $(call handoff_from,$(1),$(2))/final.spef")
endef

# RULES
$(foreach level,$(HANDOFF_LEVELS),$(foreach rev,$(HANDOFF_REVS),\
  $(eval $(call handoff_check_rule,$(level),$(rev)))\
  $(eval $(call handoff_manifest_rule,$(level),$(rev)))\
  $(eval $(call handoff_copy_rule,$(call handoff_out,$(level),$(rev))/$(level).gds,$(call handoff_from,$(level),$(rev))/final.gds,$(level),$(rev)))\
  $(eval $(call handoff_copy_rule,$(call handoff_out,$(level),$(rev))/$(level).v,$(call handoff_from,$(level),$(rev))/final.v,$(level),$(rev)))\
  $(foreach mode,func shift,\
    $(eval $(call handoff_copy_rule,$(call handoff_out,$(level),$(rev))/$(level).$(mode).sdc,$(call handoff_sdc,$(level),$(rev),$(mode)),$(level),$(rev))))\
  $(foreach c,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy_rule,$(call handoff_out,$(level),$(rev))/$(level)_$(c).spef,$(call handoff_from,$(level),$(rev))/final.spef,$(level),$(rev))))))

$(foreach p,$(HANDOFF_PARTITIONS),$(foreach rev,$(HANDOFF_REVS),\
  $(eval $(call handoff_copy_rule,$(call handoff_out,$(p),$(rev))/$(p).lef,$(call handoff_from,$(p),$(rev))/views/$(p).lef,$(p),$(rev)))\
  $(foreach c,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_copy_rule,$(call handoff_out,$(p),$(rev))/$(p)_$(c).lib,$(call handoff_lib,$(p),$(rev),$(c)),$(p),$(rev))))))

$(foreach rev,$(HANDOFF_REVS),\
  $(eval $(call handoff_top_lef_rule,$(rev)))\
  $(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_top_lib_rule,$(rev),$(c)))))

.PHONY: handoff handoff.a0 handoff.b0 handoff_bad
handoff.a0: $(foreach level,$(HANDOFF_LEVELS),handoff.$(level).a0)
handoff.b0: $(foreach level,$(HANDOFF_LEVELS),handoff.$(level).b0)
handoff: handoff.a0 handoff.b0

# The hand-off must stop on a level whose build folder is empty, and name the missing files.
HANDOFF_BAD := $(BUILD)/checks/handoff_bad
handoff_bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/empty
	@if $(MAKE) --no-print-directory handoff.band_channel.a0 HANDOFF_DIR=$(HANDOFF_BAD)/out \
	    HANDOFF_FROM_band_channel_a0=$(HANDOFF_BAD)/empty > $(HANDOFF_BAD)/log 2>&1; then \
	  cat $(HANDOFF_BAD)/log; echo "handoff passed an empty build folder"; exit 1; \
	elif grep -q '^handoff band_channel a0: missing .*/empty/final.gds' $(HANDOFF_BAD)/log; then \
	  echo "handoff stopped on the empty build folder, as it must"; \
	else \
	  cat $(HANDOFF_BAD)/log; echo "handoff failed on the empty build folder without naming the missing file"; exit 1; \
	fi
