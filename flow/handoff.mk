HANDOFF ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_COMMON := flow/common/handoff.tcl flow/common/kit.tcl flow/common/load.tcl
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_UPDATE ?= build/kit_update
OPENROAD ?= openroad

# databases handed off, each a folder with final.odb, final.spef and final.gds
HANDOFF_BANK_FROM ?= build/scu_bank
HANDOFF_TOP_FROM ?= build/scu
HANDOFF_BANK_ECO_FROM ?= build/scu_bank_eco
HANDOFF_TOP_ECO_FROM ?= build/scu_eco

.PHONY: handoff handoff-eco

# A set of views is redone when the content of its inputs changes, not their
# dates: its stamp holds their sha256 sums and is rewritten only when they
# differ, and the views depend on the stamp alone.
handoff_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.new && echo '$(2)' >> $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

handoff_files = $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(2)_$(corner).lib $(1)/$(2)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(2).$(mode).sdc) $(1)/$(2).lef $(1)/$(2).v $(1)/$(2).gds

# One session a corner for the timing models, TT last for the LEF and the
# netlist, then one a mode for the SDC.
# $(1) design, $(2) database folder, $(3) output folder, $(4) updated kit or
# empty, $(5) macro Liberty, with CORNER for the corner
handoff_views = mkdir -p $(3) $(HANDOFF)/log && \
  for session in SS FF TT func shift; do \
    case $$session in func|shift) mode=$$session; corner=;; *) mode=; corner=$$session;; esac; \
    log=$(HANDOFF)/log/$(notdir $(3))_$$session.log; \
    HANDOFF_LEVEL=$(1) HANDOFF_ODB=$(2)/final.odb HANDOFF_SPEF=$(2)/final.spef HANDOFF_OUT=$(3) \
    HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_KIT_UPDATE=$(4) HANDOFF_LIBERTY="$(5)" \
      $(OPENROAD) -no_splash -exit flow/common/handoff.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
    grep -h "^handoff " $$log; \
  done && \
  cp $(2)/final.gds $(3)/$(1).gds

# partition, with the SRAM's typical view at every corner
SRAM_LIBERTY := $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib
HANDOFF_BANK := $(call handoff_files,$(HANDOFF)/scu_bank,scu_bank)
HANDOFF_BANK_ECO := $(call handoff_files,$(HANDOFF)/scu_bank_eco,scu_bank)
HANDOFF_BANK_SDC := constraints/scu_bank.func.sdc constraints/scu_bank.shift.sdc

$(HANDOFF)/scu_bank.sha: $(addprefix $(HANDOFF_BANK_FROM)/,final.odb final.spef final.gds) FORCE
	@$(call handoff_stamp,$(filter-out FORCE,$^) $(SRAM_LIBERTY) $(HANDOFF_BANK_SDC) $(HANDOFF_COMMON) flow/scu_bank/config.tcl)
$(HANDOFF_BANK) &: $(HANDOFF)/scu_bank.sha
	$(call handoff_views,scu_bank,$(HANDOFF_BANK_FROM),$(HANDOFF)/scu_bank,,$(SRAM_LIBERTY))

$(HANDOFF)/scu_bank_eco.sha: $(addprefix $(HANDOFF_BANK_ECO_FROM)/,final.odb final.spef final.gds) $(KIT_UPDATE)/banned.txt FORCE
	@$(call handoff_stamp,$(filter-out FORCE,$^) $(wildcard $(KIT_UPDATE)/lib/*) $(SRAM_LIBERTY) $(HANDOFF_BANK_SDC) \
	  $(HANDOFF_COMMON) flow/scu_bank/config.tcl)
$(HANDOFF_BANK_ECO) &: $(HANDOFF)/scu_bank_eco.sha
	$(call handoff_views,scu_bank,$(HANDOFF_BANK_ECO_FROM),$(HANDOFF)/scu_bank_eco,$(KIT_UPDATE),$(SRAM_LIBERTY))

# top, with the partition's hand-off Liberty of the same corner
# The flow extracts the top in its final report, not in its final stage.
HANDOFF_TOP := $(call handoff_files,$(HANDOFF)/scu,scu)
HANDOFF_TOP_ECO := $(call handoff_files,$(HANDOFF)/scu_eco,scu)
HANDOFF_TOP_SDC := constraints/scu.func.sdc constraints/scu.shift.sdc
build/scu/final.spef: build/scu/final.rpt ;

$(HANDOFF)/scu.sha: $(addprefix $(HANDOFF_TOP_FROM)/,final.odb final.spef final.gds) $(HANDOFF_BANK) FORCE
	@$(call handoff_stamp,$(filter-out FORCE,$^) $(HANDOFF_TOP_SDC) $(HANDOFF_COMMON) flow/scu/config.tcl)
$(HANDOFF_TOP) &: $(HANDOFF)/scu.sha
	$(call handoff_views,scu,$(HANDOFF_TOP_FROM),$(HANDOFF)/scu,,$(HANDOFF)/scu_bank/scu_bank_CORNER.lib)

$(HANDOFF)/scu_eco.sha: $(addprefix $(HANDOFF_TOP_ECO_FROM)/,final.odb final.spef final.gds) $(HANDOFF_BANK_ECO) \
  $(KIT_UPDATE)/banned.txt FORCE
	@$(call handoff_stamp,$(filter-out FORCE,$^) $(wildcard $(KIT_UPDATE)/lib/*) $(HANDOFF_TOP_SDC) $(HANDOFF_COMMON) flow/scu/config.tcl)
$(HANDOFF_TOP_ECO) &: $(HANDOFF)/scu_eco.sha
	$(call handoff_views,scu,$(HANDOFF_TOP_ECO_FROM),$(HANDOFF)/scu_eco,$(KIT_UPDATE),$(HANDOFF)/scu_bank_eco/scu_bank_CORNER.lib)

handoff: $(HANDOFF_BANK) $(HANDOFF_TOP)

handoff-eco: $(HANDOFF_BANK_ECO) $(HANDOFF_TOP_ECO)

FORCE:
