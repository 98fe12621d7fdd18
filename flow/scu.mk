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

.PHONY: FORCE scu-synth scu-floorplan scu-pdn scu-global scu-stitch scu-repair scu-place scu-report scu-check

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
	@$(call scu_stamp,$< $(SCU_BANK_LIBS) $(SCU_BANK_LEF) flow/scu/report.tcl flow/common/image.py $(SCU_SDC) $(SCU_COMMON))
$(SCU)/place.rpt: $(SCU)/report.sha
	$(call scu_openroad,flow/scu/report.tcl,$(SCU)/report.log)
	$(KLAYOUT) -b -r flow/common/image.py -rd def_file=$(SCU)/place.def -rd width=2400 -rd png=$(SCU)/place.png \
	  -rd lefs="$$(cat $(SCU)/place.lefs)" > $(SCU)/image.log 2>&1 || { tail -30 $(SCU)/image.log; exit 1; }
	@sed -n '1,/^max_delay/p' $@ | head -n -1
scu-report: $(SCU)/place.rpt

scu-check: $(SCU)/place.odb
	$(OPENROAD) -no_splash -exit scripts/check_top_floorplan.tcl

FORCE:
