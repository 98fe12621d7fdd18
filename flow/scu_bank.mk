SCU_BANK_COMMON := flow/common/kit.tcl flow/common/load.tcl flow/scu_bank/config.tcl
SCU_BANK_SDC := constraints/scu_bank.func.sdc constraints/scu_bank.shift.sdc
OPENROAD ?= openroad
YOSYS ?= yosys
COALESCE_DEPTH ?=

# A depth given on the command line is built apart, from synthesis to the
# views, for the size and timing study.
ifeq ($(COALESCE_DEPTH),)
SCU_BANK := build/scu_bank
else
SCU_BANK := build/scu_bank/depth$(COALESCE_DEPTH)
endif

.PHONY: FORCE scu_bank-picture scu_bank-sources scu_bank-synth scu_bank-floorplan scu_bank-macros scu_bank-pins scu_bank-pdn \
  scu_bank-global scu_bank-stitch scu_bank-repair scu_bank-place scu_bank-tree scu_bank-timing \
  scu_bank-global-route scu_bank-route scu_bank-eco scu_bank-final scu_bank-report scu_bank-views scu_bank-check

# A stage is redone when the content of its inputs changes, not their
# dates: its stamp holds their sha256 sums and is rewritten only when they
# differ, and the stage's output depends on the stamp alone.
scu_bank_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && echo '$(2)' >> $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
scu_bank_openroad = COALESCE_DEPTH=$(COALESCE_DEPTH) $(OPENROAD) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# synthesis
# the partition's own sources, as its design description lists them
SCU_BANK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/scu_bank.json"))["files"]))')

$(SCU_BANK)/synth.sha: FORCE
	@$(call scu_bank_stamp,$(SCU_BANK_RTL) flow/scu_bank/synth.tcl $(SCU_BANK_COMMON),depth=$(COALESCE_DEPTH))
$(SCU_BANK)/synth.v: $(SCU_BANK)/synth.sha
	COALESCE_DEPTH=$(COALESCE_DEPTH) $(YOSYS) -c flow/scu_bank/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(@D)/synth_stat.txt
scu_bank-synth: $(SCU_BANK)/synth.v

# floorplan, scan swap and core size
$(SCU_BANK)/floorplan.sha: $(SCU_BANK)/synth.v FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/floorplan.tcl flow/common/scan_swap.tcl $(SCU_BANK_COMMON))
$(SCU_BANK)/floorplan.odb: $(SCU_BANK)/floorplan.sha
	$(call scu_bank_openroad,flow/scu_bank/floorplan.tcl,$(SCU_BANK)/floorplan.log)
	@cat $(SCU_BANK)/floorplan.txt
scu_bank-floorplan: $(SCU_BANK)/floorplan.odb

$(SCU_BANK)/macros.sha: $(SCU_BANK)/floorplan.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/macros.tcl $(SCU_BANK_COMMON))
$(SCU_BANK)/macros.odb: $(SCU_BANK)/macros.sha
	$(call scu_bank_openroad,flow/scu_bank/macros.tcl,$(SCU_BANK)/macros.log)
scu_bank-macros: $(SCU_BANK)/macros.odb

$(SCU_BANK)/pins.sha: $(SCU_BANK)/macros.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/pins.tcl $(SCU_BANK_COMMON))
$(SCU_BANK)/pins.odb: $(SCU_BANK)/pins.sha
	$(call scu_bank_openroad,flow/scu_bank/pins.tcl,$(SCU_BANK)/pins.log)
scu_bank-pins: $(SCU_BANK)/pins.odb

$(SCU_BANK)/pdn.sha: $(SCU_BANK)/pins.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/pdn.tcl $(SCU_BANK_COMMON))
$(SCU_BANK)/pdn.odb: $(SCU_BANK)/pdn.sha
	$(call scu_bank_openroad,flow/scu_bank/pdn.tcl,$(SCU_BANK)/pdn.log)
scu_bank-pdn: $(SCU_BANK)/pdn.odb

# placement
$(SCU_BANK)/global.sha: $(SCU_BANK)/pdn.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/global.tcl $(SCU_BANK_SDC) $(SCU_BANK_COMMON))
$(SCU_BANK)/global.odb: $(SCU_BANK)/global.sha
	$(call scu_bank_openroad,flow/scu_bank/global.tcl,$(SCU_BANK)/global.log)
scu_bank-global: $(SCU_BANK)/global.odb

$(SCU_BANK)/stitch.sha: $(SCU_BANK)/global.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/stitch.tcl flow/common/scan_stitch.tcl $(SCU_BANK_COMMON))
$(SCU_BANK)/stitch.odb: $(SCU_BANK)/stitch.sha
	$(call scu_bank_openroad,flow/scu_bank/stitch.tcl,$(SCU_BANK)/stitch.log)
scu_bank-stitch: $(SCU_BANK)/stitch.odb

$(SCU_BANK)/repair.sha: $(SCU_BANK)/stitch.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/repair.tcl $(SCU_BANK_SDC) $(SCU_BANK_COMMON))
$(SCU_BANK)/repair.odb: $(SCU_BANK)/repair.sha
	$(call scu_bank_openroad,flow/scu_bank/repair.tcl,$(SCU_BANK)/repair.log)
scu_bank-repair: $(SCU_BANK)/repair.odb

$(SCU_BANK)/place.sha: $(SCU_BANK)/repair.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/place.tcl $(SCU_BANK_COMMON))
$(SCU_BANK)/place.odb: $(SCU_BANK)/place.sha
	$(call scu_bank_openroad,flow/scu_bank/place.tcl,$(SCU_BANK)/place.log)
scu_bank-place: $(SCU_BANK)/place.odb

# clock tree, then repair with the tree's latencies
$(SCU_BANK)/tree.sha: $(SCU_BANK)/place.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/tree.tcl flow/common/scan_reorder.tcl flow/common/clock_trim.tcl $(SCU_BANK_SDC) $(SCU_BANK_COMMON))
$(SCU_BANK)/tree.odb: $(SCU_BANK)/tree.sha
	$(call scu_bank_openroad,flow/scu_bank/tree.tcl,$(SCU_BANK)/tree.log)
scu_bank-tree: $(SCU_BANK)/tree.odb

$(SCU_BANK)/timing.sha: $(SCU_BANK)/tree.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/timing.tcl $(SCU_BANK_SDC) $(SCU_BANK_COMMON))
$(SCU_BANK)/timing.odb: $(SCU_BANK)/timing.sha
	$(call scu_bank_openroad,flow/scu_bank/timing.tcl,$(SCU_BANK)/timing.log)
	@grep -E "^worst slack|^tns" $(SCU_BANK)/timing.log
scu_bank-timing: $(SCU_BANK)/timing.odb

# global and detailed routing
$(SCU_BANK)/global_route.sha: $(SCU_BANK)/timing.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/global_route.tcl $(SCU_BANK_SDC) $(SCU_BANK_COMMON))
$(SCU_BANK)/global_route.odb: $(SCU_BANK)/global_route.sha
	$(call scu_bank_openroad,flow/scu_bank/global_route.tcl,$(SCU_BANK)/global_route.log)
	@grep -E "^worst slack|^tns|overflow" $(SCU_BANK)/global_route.log | tail -6
scu_bank-global-route: $(SCU_BANK)/global_route.odb

$(SCU_BANK)/route.sha: $(SCU_BANK)/global_route.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/route.tcl $(SCU_BANK_COMMON))
$(SCU_BANK)/route.odb: $(SCU_BANK)/route.sha
	$(call scu_bank_openroad,flow/scu_bank/route.tcl,$(SCU_BANK)/route.log)
	@grep -E "violations" $(SCU_BANK)/route.log | tail -2
scu_bank-route: $(SCU_BANK)/route.odb

# post-route ECO on extracted parasitics: repair, spacing faults, and the
# nets that either touches routed again
$(SCU_BANK)/eco.sha: $(SCU_BANK)/route.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/eco.tcl flow/common/eco.tcl $(SCU_BANK_SDC) $(SCU_BANK_COMMON))
$(SCU_BANK)/eco.odb: $(SCU_BANK)/eco.sha
	$(call scu_bank_openroad,flow/scu_bank/eco.tcl,$(SCU_BANK)/eco.log)
	@grep -E "^eco" $(SCU_BANK)/eco.log
scu_bank-eco: $(SCU_BANK)/eco.odb

# fill, final database, netlist and GDS
KLAYOUT ?= klayout
SCU_BANK_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
$(SCU_BANK)/final.sha: $(SCU_BANK)/eco.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/final.tcl flow/common/stream.py $(SCU_BANK_COMMON))
$(SCU_BANK)/final.odb $(SCU_BANK)/final.def $(SCU_BANK)/final.v $(SCU_BANK)/final.spef &: $(SCU_BANK)/final.sha
	$(call scu_bank_openroad,flow/scu_bank/final.tcl,$(SCU_BANK)/final.log)
$(SCU_BANK)/final.gds: $(SCU_BANK)/final.def
	$(KLAYOUT) -b -r flow/common/stream.py -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd def_file=$< -rd lefs="$$(cat $(SCU_BANK)/final.lefs)" -rd gds_files="$(SCU_BANK_GDS)" \
	  -rd empty_cells=fakeram_256x64 -rd out=$@ > $(SCU_BANK)/stream.log 2>&1 || { tail -30 $(SCU_BANK)/stream.log; exit 1; }
	@tail -1 $(SCU_BANK)/stream.log
scu_bank-final: $(SCU_BANK)/final.gds

# picture of the routed partition
$(SCU_BANK)/final.png: $(SCU_BANK)/final.def
	$(KLAYOUT) -zz -r flow/common/image.py -rd def_file=$< -rd png=$@ -rd width=1200 \
	  -rd lefs="$$(cat $(SCU_BANK)/final.lefs)" > $(SCU_BANK)/final_image.log 2>&1 || { tail -30 $(SCU_BANK)/final_image.log; exit 1; }
scu_bank-picture: $(SCU_BANK)/final.png

# timing and size report, layout picture
$(SCU_BANK)/report.sha: $(SCU_BANK)/place.odb FORCE
	@$(call scu_bank_stamp,$< flow/scu_bank/report.tcl flow/common/image.py $(SCU_BANK_SDC) $(SCU_BANK_COMMON))
$(SCU_BANK)/place.rpt: $(SCU_BANK)/report.sha
	$(call scu_bank_openroad,flow/scu_bank/report.tcl,$(SCU_BANK)/report.log)
	@sed -n '1,/^max_delay/p' $@ | head -n -1
scu_bank-report: $(SCU_BANK)/place.rpt

# Views of the routed partition for the top, one corner a session. The LEF
# comes from the last session, so that it is newer than every view.
$(SCU_BANK)/views.sha: $(SCU_BANK)/final.gds FORCE
	@$(call scu_bank_stamp,$(SCU_BANK)/final.odb $(SCU_BANK)/final.spef flow/scu_bank/views.tcl constraints/scu_bank.func.sdc $(SCU_BANK_COMMON))
$(SCU_BANK)/views/scu_bank.lef $(SCU_BANK)/views/scu_bank_SS.lib $(SCU_BANK)/views/scu_bank_TT.lib \
  $(SCU_BANK)/views/scu_bank_FF.lib &: $(SCU_BANK)/views.sha
	for corner in SS FF TT; do \
	  CORNER=$$corner $(call scu_bank_openroad,flow/scu_bank/views.tcl,$(SCU_BANK)/views_$$corner.log); \
	done
scu_bank-views: $(SCU_BANK)/views/scu_bank.lef

# floorplan and scan targets, on the placed design or on an earlier stage
# from stitching on (SCU_BANK_CHECKED=build/scu_bank/stitch.odb)
SCU_BANK_CHECKED ?= $(SCU_BANK)/place.odb
scu_bank-check: $(SCU_BANK)/floorplan.odb $(SCU_BANK_CHECKED)
	COALESCE_DEPTH=$(COALESCE_DEPTH) PLACED_ODB=$(SCU_BANK_CHECKED) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

FORCE:

# constraints, macros and supplies of a placed database, one session a mode;
# the log is searched for names that match nothing, which read_sdc only
# warns about
SCU_BANK_FLOW_CHECKED ?= $(SCU_BANK)/stitch.odb
scu_bank-flowcheck: $(SCU_BANK_FLOW_CHECKED)
	@for sdc in $(SCU_BANK_SDC); do \
	  log=$(SCU_BANK)/flowcheck_$$(basename $$sdc .sdc).log; \
	  DESIGN=scu_bank CHECKED_ODB=$< CHECKED_SDC=$$sdc $(OPENROAD) -no_splash -exit flow/common/flow_check.tcl > $$log 2>&1 || { grep -v "^  " $$log | tail -30; exit 1; }; \
	  if grep -E "STA-036[0-9]|not found" $$log; then echo "$$sdc names objects that do not exist"; exit 1; fi; \
	  tail -1 $$log; \
	done

# feed points of the partition's drop analysis, at the top's M8 crossings;
# the generated file is committed
scu_bank-sources: $(SCU_BANK)/pdn.odb
	$(OPENROAD) -no_splash -exit scripts/partition_sources.tcl
