# The kit-update ECO of both levels, on copies of the signed-off databases
# under build/scu_bank_eco and build/scu_eco. The partition goes first, and
# the top's ECO reads the partition ECO's views.
BANK_ECO := build/scu_bank_eco
TOP_ECO := build/scu_eco
KIT_ECO_ENV := KIT_UPDATE_DIR=$(KIT_UPDATE) KIT_SWAPS=$(KIT_UPDATE)/swap.txt

.PHONY: kit-swap scu_bank-kit-eco scu_bank-kit-views scu-kit-eco kit-eco

# replacement of each banned cell, redone when the update or the script
# changes
$(KIT_UPDATE)/swap.sha: $(KIT_UPDATE)/banned.txt FORCE
	@mkdir -p $(@D) && sha256sum $(KIT_UPDATE)/banned.txt $(KIT_UPDATE)/kit_update.sha scripts/kit_swap.py > $@.new && \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(KIT_UPDATE)/swap.txt: $(KIT_UPDATE)/swap.sha $(KIT_UPDATE_VIEWS)
	$(PYTHON) scripts/kit_swap.py --kit $(KIT_DIR) --updated $(KIT_UPDATE) --out $@
kit-swap: $(KIT_UPDATE)/swap.txt

# partition: swap, repair and reroute, fill, final files with the updated
# extraction
$(BANK_ECO)/kit_eco.sha: build/scu_bank/final.odb $(KIT_UPDATE)/swap.txt FORCE
	@$(call scu_bank_stamp,build/scu_bank/final.odb $(KIT_UPDATE)/swap.txt $(KIT_UPDATE_VIEWS) flow/scu_bank/kit_eco.tcl \
	  flow/common/kit_eco.tcl flow/common/kit_update.tcl flow/common/eco.tcl $(SCU_BANK_SDC) $(SCU_BANK_COMMON))
$(BANK_ECO)/final.odb $(BANK_ECO)/final.def $(BANK_ECO)/final.v $(BANK_ECO)/final.spef &: $(BANK_ECO)/kit_eco.sha
	SCU_BANK_BUILD_DIR=$(BANK_ECO) KIT_ECO_START=build/scu_bank/final.odb $(KIT_ECO_ENV) \
	  $(call scu_bank_openroad,flow/scu_bank/kit_eco.tcl,$(BANK_ECO)/kit_eco.log)
	@grep -E "^(eco|kit_swap: [0-9]+ banned)" $(BANK_ECO)/kit_eco.log
$(BANK_ECO)/final.gds: $(BANK_ECO)/final.def
	$(KLAYOUT) -b -r flow/common/stream.py -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd def_file=$< -rd lefs="$$(cat $(BANK_ECO)/final.lefs)" -rd gds_files="$(SCU_BANK_GDS)" \
	  -rd empty_cells=fakeram_256x64 -rd out=$@ > $(BANK_ECO)/stream.log 2>&1 || { tail -30 $(BANK_ECO)/stream.log; exit 1; }
	@tail -1 $(BANK_ECO)/stream.log
scu_bank-kit-eco: $(BANK_ECO)/final.gds

$(BANK_ECO)/views.sha: $(BANK_ECO)/final.gds FORCE
	@$(call scu_bank_stamp,$(BANK_ECO)/final.odb $(BANK_ECO)/final.spef $(KIT_UPDATE_VIEWS) flow/scu_bank/kit_views.tcl \
	  flow/common/kit_update.tcl constraints/scu_bank.func.sdc $(SCU_BANK_COMMON))
$(BANK_ECO)/views/scu_bank.lef $(BANK_ECO)/views/scu_bank_SS.lib $(BANK_ECO)/views/scu_bank_TT.lib \
  $(BANK_ECO)/views/scu_bank_FF.lib &: $(BANK_ECO)/views.sha
	for corner in SS FF TT; do \
	  SCU_BANK_BUILD_DIR=$(BANK_ECO) CORNER=$$corner $(KIT_ECO_ENV) \
	    $(call scu_bank_openroad,flow/scu_bank/kit_views.tcl,$(BANK_ECO)/views_$$corner.log); \
	done
scu_bank-kit-views: $(BANK_ECO)/views/scu_bank.lef

# top, on the partition ECO's views
TOP_ECO_VIEWS := $(BANK_ECO)/views
TOP_ECO_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds $(BANK_ECO)/final.gds
# kit_eco.done marks the end of the recipe, hold sessions included, as at
# the top's post-route ECO
$(TOP_ECO)/kit_eco.sha: build/scu/final.odb $(KIT_UPDATE)/swap.txt $(TOP_ECO_VIEWS)/scu_bank.lef FORCE
	@test -f $(TOP_ECO)/kit_eco.done || rm -f $@
	@$(call scu_stamp,build/scu/final.odb $(KIT_UPDATE)/swap.txt $(KIT_UPDATE_VIEWS) \
	  $(addprefix $(TOP_ECO_VIEWS)/,scu_bank.lef scu_bank_SS.lib scu_bank_TT.lib scu_bank_FF.lib) \
	  flow/scu/kit_eco.tcl flow/scu/clock.tcl flow/common/kit_eco.tcl flow/common/kit_update.tcl flow/common/eco.tcl \
	  flow/scu/eco_common.tcl flow/scu/trunk_guard.tcl \
	  $(SCU_SDC) $(SCU_COMMON))
$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/final.spef &: $(TOP_ECO)/kit_eco.sha
	rm -f $(TOP_ECO)/kit_eco_hold.todo $(TOP_ECO)/kit_eco.done
	SCU_BUILD_DIR=$(TOP_ECO) SCU_BANK_VIEWS=$(TOP_ECO_VIEWS) KIT_ECO_START=build/scu/final.odb $(KIT_ECO_ENV) \
	  $(call scu_openroad,flow/scu/kit_eco.tcl,$(TOP_ECO)/kit_eco.log)
	@grep -E "^(eco|kit_swap: [0-9]+ banned)" $(TOP_ECO)/kit_eco.log
	@for pass in 1 2 3; do \
	  if [ -f $(TOP_ECO)/kit_eco_hold.todo ]; then \
	    log=$(TOP_ECO)/kit_eco_hold$$(test $$pass = 1 || echo _$$pass).log; \
	    SCU_BUILD_DIR=$(TOP_ECO) SCU_BANK_VIEWS=$(TOP_ECO_VIEWS) KIT_ECO_START=build/scu/final.odb $(KIT_ECO_ENV) \
	      SCU_KIT_ECO_HOLD_PASS=$$pass $(call scu_openroad,flow/scu/kit_eco.tcl,$$log); \
	    grep -E "^eco" $$log; \
	  fi; \
	done
	@if [ -f $(TOP_ECO)/kit_eco_hold.todo ]; then \
	  echo "eco: after three hold passes still open (sign-off judges):"; cat $(TOP_ECO)/kit_eco_hold.todo; \
	fi
	@touch $(TOP_ECO)/kit_eco.done
$(TOP_ECO)/final.gds: $(TOP_ECO)/final.def $(BANK_ECO)/final.gds
	$(KLAYOUT) -b -r flow/common/stream.py -rd lyt=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd def_file=$< -rd lefs="$$(cat $(TOP_ECO)/final.lefs)" -rd gds_files="$(TOP_ECO_GDS)" \
	  -rd empty_cells=fakeram_256x64 -rd out=$@ > $(TOP_ECO)/stream.log 2>&1 || { tail -30 $(TOP_ECO)/stream.log; exit 1; }
	@tail -1 $(TOP_ECO)/stream.log
scu-kit-eco: $(TOP_ECO)/final.gds

kit-eco: scu_bank-kit-eco scu_bank-kit-views scu-kit-eco eco-synth
