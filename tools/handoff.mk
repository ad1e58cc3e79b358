# Hand-off steps that run in laypnr, the only tool that reads the final
# .odb: each level's netlist and its SPEF at every corner, and the reading
# of the power intent on the top's netlist. Included by scripts/handoff.mk.

LAYPNR ?= /usr/local/bin/laypnr

# The netlist keeps the antenna diodes, whose pins are nodes of the
# extracted wires; the flow's 6_final.v leaves them out.
define handoff_router_views
$(HANDOFF_DIR)/netlist/$(1).v: $(call handoff_final,$(1)).odb $(ROOT)/scripts/timing_netlist.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	env STAGE_DB=$$< NETLIST=$$@.new $(LAYPNR) -no_splash -exit $(ROOT)/scripts/timing_netlist.tcl \
	  > $(HANDOFF_WORK)/netlist_$(1).log 2>&1 \
	  || { echo "HANDOFF FAIL: no netlist from $$<, see $(HANDOFF_WORK)/netlist_$(1).log"; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(1)_$(corner).spef) &: $(call handoff_final,$(1)).odb \
  $(ROOT)/scripts/handoff_spef.tcl $(ROOT)/flow/common/layer_rc.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	env STAGE_DB=$$< SPEF_BASE=$(HANDOFF_DIR)/spef/$(1) ROOT=$(ROOT) RCX_RULES=$(HANDOFF_RCX_RULES) \
	  $(LAYPNR) -no_splash -threads $(HANDOFF_THREADS) -exit $(ROOT)/scripts/handoff_spef.tcl \
	  > $(HANDOFF_WORK)/spef_$(1).log 2>&1 \
	  || { echo "HANDOFF FAIL: no parasitics from $$<, see $(HANDOFF_WORK)/spef_$(1).log"; \
	       rm -f $(HANDOFF_DIR)/spef/$(1)_*.spef; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_router_views,$(level))))

# The power intent is read by laypnr, which runs every command of the file
# and writes back what it took. openroad's read_upf stops at upf_version and
# the supply commands.
handoff_check_upf_monal_pe: $(HANDOFF_DIR)/upf/monal_pe.upf $(HANDOFF_DIR)/netlist/monal_pe.v \
  $(HANDOFF_DIR)/lef/search_partition.lef $(HANDOFF_DIR)/lef/monal_pe.lef $(HANDOFF_DIR)/lib/search_partition_typ.lib
	$(call handoff_run,upf_monal_pe,env LEVEL=monal_pe UPF=$< NETLIST=$(HANDOFF_DIR)/netlist/monal_pe.v \
	  LEFS="$(HANDOFF_LEFS) $(HANDOFF_DIR)/lef/search_partition.lef $(HANDOFF_DIR)/lef/monal_pe.lef" \
	  LIBS="$(call handoff_libs,monal_pe,typ)" UPF_BACK=$(HANDOFF_WORK)/monal_pe_taken.upf \
	  $(LAYPNR) -no_splash -threads $(HANDOFF_THREADS) -exit $(ROOT)/scripts/check_handoff_upf.tcl)
