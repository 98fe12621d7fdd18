SCU := build/scu
SCU_COMMON := flow/common/kit.tcl flow/common/load.tcl flow/scu/config.tcl
SCU_SDC := constraints/scu.func.sdc constraints/scu.shift.sdc
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout

# Partition views. A stand-in of the same files may be named on the command
# line while the partition is not placed; the default builds the real ones.
SCU_BANK_VIEWS ?= build/scu_bank/views
SCU_BANK_LEF := $(SCU_BANK_VIEWS)/scu_bank.lef
SCU_BANK_LIBS := $(SCU_BANK_VIEWS)/scu_bank_SS.lib $(SCU_BANK_VIEWS)/scu_bank_FF.lib
export SCU_BANK_VIEWS

.PHONY: FORCE scu-synth scu-floorplan scu-pdn scu-global scu-stitch scu-repair scu-place scu-eco scu-report scu-check \
  scu-cts scu-global-route scu-route scu-final scu-final-report scu-sources scu-clock-rc scu-clock-rc-compare scu-clock-bands

# A stage is redone when the content of its inputs changes, not their
# dates: its stamp holds their sha256 sums and is rewritten only when they
# differ, and the stage's output depends on the stamp alone.
scu_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && echo '$(2)' >> $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
scu_openroad = $(OPENROAD) -no_splash -exit $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# synthesis with the partition as a black box, then the scan swap
SCU_RTL = $(sort $(wildcard rtl/*.sv))

$(SCU)/synth.sha: FORCE
	@$(call scu_stamp,$(SCU_RTL) flow/scu/synth.tcl flow/common/kit.tcl)
$(SCU)/synth.v: $(SCU)/synth.sha
	$(YOSYS) -c flow/scu/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(@D)/synth_stat.txt

$(SCU)/synth_odb.sha: $(SCU)/synth.v $(SCU_BANK_LEF) FORCE
	@$(call scu_stamp,$(SCU)/synth.v $(SCU_BANK_LEF) flow/scu/netlist.tcl flow/common/scan_swap.tcl $(SCU_COMMON),$(SCU_BANK_VIEWS))
$(SCU)/synth.odb: $(SCU)/synth_odb.sha
	$(call scu_openroad,flow/scu/netlist.tcl,$(SCU)/netlist.log)
	@grep scan_swap $(SCU)/netlist.log
scu-synth: $(SCU)/synth.odb

# outline, partitions, pins, keep-outs, taps and regions
SCU_FLOORPLAN := flow/scu/floorplan.tcl flow/scu/partitions.tcl flow/scu/pins.tcl flow/scu/regions.tcl
$(SCU)/floorplan.sha: $(SCU)/synth.odb FORCE
	@$(call scu_stamp,$< $(SCU_FLOORPLAN) $(SCU_COMMON))
$(SCU)/floorplan.odb: $(SCU)/floorplan.sha
	$(call scu_openroad,flow/scu/floorplan.tcl,$(SCU)/floorplan.log)
	@grep -E "^outline|^region" $(SCU)/floorplan.log
scu-floorplan: $(SCU)/floorplan.odb

$(SCU)/pdn.sha: $(SCU)/floorplan.odb FORCE
	@$(call scu_stamp,$< flow/scu/pdn.tcl $(SCU_COMMON))
$(SCU)/pdn.odb: $(SCU)/pdn.sha
	$(call scu_openroad,flow/scu/pdn.tcl,$(SCU)/pdn.log)
scu-pdn: $(SCU)/pdn.odb

# placement and repair at the slow and fast corners
$(SCU)/global.sha: $(SCU)/pdn.odb FORCE
	@$(call scu_stamp,$< $(SCU_BANK_LIBS) flow/scu/global.tcl $(SCU_SDC) $(SCU_COMMON))
$(SCU)/global.odb: $(SCU)/global.sha
	$(call scu_openroad,flow/scu/global.tcl,$(SCU)/global.log)
scu-global: $(SCU)/global.odb

# chains 16 and 17
$(SCU)/stitch.sha: $(SCU)/global.odb FORCE
	@$(call scu_stamp,$< flow/scu/stitch.tcl $(SCU_COMMON))
$(SCU)/stitch.odb: $(SCU)/stitch.sha
	$(call scu_openroad,flow/scu/stitch.tcl,$(SCU)/stitch.log)
	@grep "^stitch" $(SCU)/stitch.log
scu-stitch: $(SCU)/stitch.odb

$(SCU)/repair.sha: $(SCU)/stitch.odb FORCE
	@$(call scu_stamp,$< $(SCU_BANK_LIBS) flow/scu/repair.tcl $(SCU_SDC) $(SCU_COMMON))
$(SCU)/repair.odb: $(SCU)/repair.sha
	$(call scu_openroad,flow/scu/repair.tcl,$(SCU)/repair.log)
scu-repair: $(SCU)/repair.odb

$(SCU)/place.sha: $(SCU)/repair.odb FORCE
	@$(call scu_stamp,$< flow/scu/place.tcl $(SCU_COMMON))
$(SCU)/place.odb: $(SCU)/place.sha
	$(call scu_openroad,flow/scu/place.tcl,$(SCU)/place.log)
scu-place: $(SCU)/place.odb

# timing and size report, layout picture
$(SCU)/report.sha: $(SCU)/place.odb FORCE
	@$(call scu_stamp,$< $(SCU_BANK_LIBS) $(SCU_BANK_LEF) flow/scu/report.tcl flow/scu/clock.tcl flow/common/image.py $(SCU_SDC) $(SCU_COMMON))
$(SCU)/place.rpt: $(SCU)/report.sha
	$(call scu_openroad,flow/scu/report.tcl,$(SCU)/report.log)
	$(KLAYOUT) -b -r flow/common/image.py -rd def_file=$(SCU)/place.def -rd width=2400 -rd png=$(SCU)/place.png \
	  -rd lefs="$$(cat $(SCU)/place.lefs)" > $(SCU)/image.log 2>&1 || { tail -30 $(SCU)/image.log; exit 1; }
	@sed -n '1,/^max_delay/p' $@ | head -n -1
scu-report: $(SCU)/place.rpt

# clock trees, then repair against them at the slow and fast corners
$(SCU)/cts.sha: $(SCU)/place.odb FORCE
	@$(call scu_stamp,$< $(SCU_BANK_LIBS) flow/scu/cts.tcl flow/scu/clock.tcl flow/common/scan_reorder.tcl $(SCU_SDC) $(SCU_COMMON))
$(SCU)/cts.odb: $(SCU)/cts.sha
	$(call scu_openroad,flow/scu/cts.tcl,$(SCU)/cts.log)
	@grep -E "^redrive|^(trim|balance): .* buffers|^(clk|mgmt_clk) |setup WNS" $(SCU)/cts.log
scu-cts: $(SCU)/cts.odb

# global route and repair with its wires, then detailed route
$(SCU)/global_route.sha: $(SCU)/cts.odb FORCE
	@$(call scu_stamp,$< $(SCU_BANK_LIBS) flow/scu/global_route.tcl $(SCU_SDC) $(SCU_COMMON))
$(SCU)/global_route.odb: $(SCU)/global_route.sha
	$(call scu_openroad,flow/scu/global_route.tcl,$(SCU)/global_route.log)
	@grep -E "overflow|setup WNS" $(SCU)/global_route.log | tail -8
scu-global-route: $(SCU)/global_route.odb

$(SCU)/route_trunk.sha: $(SCU)/global_route.odb FORCE
	@$(call scu_stamp,$< flow/scu/route_trunk.tcl flow/scu/trunk_guard.tcl $(SCU_COMMON))
$(SCU)/route_trunk.odb: $(SCU)/route_trunk.sha
	$(call scu_openroad,flow/scu/route_trunk.tcl,$(SCU)/route_trunk.log)
	@grep -E "^(route|trunk guard):" $(SCU)/route_trunk.log
$(SCU)/route.sha: $(SCU)/route_trunk.odb FORCE
	@$(call scu_stamp,$< flow/scu/route.tcl flow/scu/trunk_guard.tcl $(SCU_COMMON))
$(SCU)/route.odb: $(SCU)/route.sha
	$(call scu_openroad,flow/scu/route.tcl,$(SCU)/route.log)
	@grep -E "^(route|trunk guard):" $(SCU)/route.log
scu-route: $(SCU)/route.odb

# post-route ECO on extracted parasitics, as at the partition; it reads the
# TT view too. The first session writes eco.odb and the hold sessions
# rewrite it in the same recipe, so eco.done marks the recipe's end: a
# stage stopped in a hold session has no such mark, and its stamp is
# written again so that the whole stage runs again.
$(SCU)/eco.sha: $(SCU)/route.odb FORCE
	@test -f $(SCU)/eco.done || rm -f $@
	@$(call scu_stamp,$< $(SCU_BANK_LIBS) $(SCU_BANK_VIEWS)/scu_bank_TT.lib flow/scu/eco.tcl flow/scu/clock.tcl \
	  flow/common/eco.tcl flow/scu/eco_common.tcl flow/scu/trunk_guard.tcl $(SCU_SDC) $(SCU_COMMON))
$(SCU)/eco.odb: $(SCU)/eco.sha
	rm -f $(SCU)/eco_hold.todo $(SCU)/eco.done
	$(call scu_openroad,flow/scu/eco.tcl,$(SCU)/eco.log)
	@grep -E "^eco" $(SCU)/eco.log
	@for pass in 1 2 3; do \
	  if [ -f $(SCU)/eco_hold.todo ]; then \
	    log=$(SCU)/eco_hold$$(test $$pass = 1 || echo _$$pass).log; \
	    SCU_ECO_HOLD_PASS=$$pass $(call scu_openroad,flow/scu/eco.tcl,$$log); \
	    grep -E "^eco" $$log; \
	  fi; \
	done
	@if [ -f $(SCU)/eco_hold.todo ]; then \
	  echo "eco: after three hold passes still open (sign-off judges):"; cat $(SCU)/eco_hold.todo; \
	fi
	@touch $(SCU)/eco.done
scu-eco: $(SCU)/eco.odb

# fill, the hand-off files, and the stream with the cells' and the
# partition's layout
SCU_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds build/scu_bank/final.gds
$(SCU)/final.sha: $(SCU)/eco.odb FORCE
	@$(call scu_stamp,$< $(SCU_BANK_LEF) $(SCU_GDS) flow/scu/final.tcl flow/common/stream.py $(SCU_COMMON))
$(SCU)/final.odb $(SCU)/final.def $(SCU)/final.v $(SCU)/final.gds &: $(SCU)/final.sha
	$(call scu_openroad,flow/scu/final.tcl,$(SCU)/final.log)
	$(KLAYOUT) -b -r flow/common/stream.py -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd def_file=$(SCU)/final.def -rd lefs="$$(cat $(SCU)/final.lefs)" -rd gds_files="$(SCU_GDS)" \
	  -rd empty_cells=fakeram_256x64 -rd out=$(SCU)/final.gds > $(SCU)/stream.log 2>&1 || { tail -30 $(SCU)/stream.log; exit 1; }
	@tail -1 $(SCU)/stream.log
scu-final: $(SCU)/final.gds

# timing, clock and size report of the routed top, and its picture
$(SCU)/final_report.sha: $(SCU)/final.odb FORCE
	@$(call scu_stamp,$< $(SCU_BANK_LIBS) $(SCU_BANK_LEF) flow/scu/report.tcl flow/scu/clock.tcl flow/common/image.py $(SCU_SDC) $(SCU_COMMON))
$(SCU)/final.rpt: $(SCU)/final_report.sha
	SCU_STAGE=final $(call scu_openroad,flow/scu/report.tcl,$(SCU)/final_report.log)
	$(KLAYOUT) -b -r flow/common/image.py -rd def_file=$(SCU)/final_image.def -rd width=2400 -rd png=$(SCU)/final.png \
	  -rd lefs="$$(cat $(SCU)/final_image.lefs)" -rd inner_defs="scu_bank=build/scu_bank/final.def" \
	  -rd inner_lefs="$$(cat build/scu_bank/final.lefs)" -rd clock_nets='^clk$$|^clknet_bank|^clknet_delay' \
	  > $(SCU)/final_image.log 2>&1 || { tail -30 $(SCU)/final_image.log; exit 1; }
	@sed -n '1,/^max_delay/p' $@ | head -n -1
scu-final-report: $(SCU)/final.rpt

# feed points of the top's drop analysis, at the bumps over its M9 straps;
# the generated file is committed
scu-sources: $(SCU)/pdn.odb
	$(OPENROAD) -no_splash -exit scripts/top_sources.tcl

# clock wire R and C fitted to the extraction of the routed top, and the
# tree-stage estimate of its clock arrivals against that extraction; no
# stage reads the fit (record 'Top clock buffer distance')
CLOCK_RC_RUN ?= $(shell git rev-parse --short HEAD) on this build
scu-clock-rc: $(SCU)/final.def build/signoff/scu/parasitics/SS.spef
	python3 scripts/rc_calibrate.py $^ $(FLOW_HOME)/platforms/asap7/setRC.tcl flow/scu/clock_rc.tcl "$(CLOCK_RC_RUN)"

scu-clock-rc-compare: $(SCU)/route.odb $(SCU)/eco.odb
	CLOCK_RC_DB=$(SCU)/route.odb CLOCK_RC_SPEF=$(SCU)/eco_input.spef CLOCK_RC_FIT=flow/scu/clock_rc.tcl \
	  $(OPENROAD) -no_splash -exit scripts/clock_rc_compare.tcl | grep "^clock_rc"

# the bands that each branch of the top's register and gate trees serves, on the
# final database: leaves hung below a clock cell in the other band (a report, no limit)
scu-clock-bands: $(SCU)/final.odb
	@CLOCK_BANDS_DB=$(SCU)/final.odb $(OPENROAD) -no_splash -exit scripts/clock_bands.tcl > $(SCU)/clock_bands.log 2>&1; \
	  status=$$?; grep "clock_bands" $(SCU)/clock_bands.log; exit $$status

scu-check: $(SCU)/place.odb
	$(OPENROAD) -no_splash -exit scripts/check_top_floorplan.tcl

FORCE:
