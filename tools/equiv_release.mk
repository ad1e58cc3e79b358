# Sequential equivalence of a level's synthesized netlist with the RTL of an
# earlier release, register by register. Included by the root Makefile after
# flow.mk, whose libraries, clocks and eqcheck it shares.
#   make DESIGN=LEVEL equiv_release [GOLDEN_REF=REF]

GOLDEN_REF ?= v1.2
RELEASE_DIR ?= $(BUILD_DIR)/equiv_release
RELEASE_WALL_S ?= 1800
RELEASE_RSS_GB ?= 8

# The top reads the partition as a box of its views, so the partition's RTL
# stays out of its golden as it does out of its synthesis.
RELEASE_BOXED_RTL = $(if $(LEVEL_VIEWS),'rtl/search_partition.sv' 'rtl/part_*.sv')

# RTL files of the golden's file list, as paths below its folder
golden_files = python3 -c 'import fnmatch, json, os, sys; root = sys.argv[1]; \
  print(" ".join(os.path.join(root, name) for name in json.load(open(os.path.join(root, sys.argv[2])))["files"] \
  if not any(fnmatch.fnmatch(name, pattern) for pattern in sys.argv[3:])))' $(1) $(2) $(RELEASE_BOXED_RTL)

# The golden's RTL and file list come from git into the build folder, and
# synthesis of that RTL with the flow's settings writes the golden
# (golden_words.tcl). eqcheck runs in the resolved folder with its inputs in
# in/, as in run_equivalence. Only its pass (exit 0) passes. A wrong enable
# whose effect takes long to reach a port ends as no answer (exit 2), with
# the differing points but no trace, and fails the target as well.
GOLDEN_DIR = $(RELEASE_DIR)/golden
.PHONY: equiv_release
equiv_release: $(STAMP_DIR)/synth.done
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/in $(GOLDEN_DIR)/synth
	git -C $(ROOT) rev-parse -q --verify '$(GOLDEN_REF)^{commit}' > $(RELEASE_DIR)/golden.commit
	git -C $(ROOT) archive -o $(RELEASE_DIR)/golden.tar $(GOLDEN_REF) rtl $(DESIGN_JSON)
	tar -x -f $(RELEASE_DIR)/golden.tar -C $(GOLDEN_DIR)
	files="$$($(call golden_files,$(GOLDEN_DIR),$(DESIGN_JSON)))" && test -n "$$files" && \
	  cd $(GOLDEN_DIR)/synth && env DESIGN=$(DESIGN) SYNTH_DIR=$(GOLDEN_DIR)/synth NUM_CORES=$(NUM_CORES) \
	  SYNTH_LIBS="$(KIT_SLOW_LIB) $(SRAM_SLOW_LIBS)" TECH_LEF=$(KIT_TECH_LEF) \
	  MACRO_LEFS="$(SRAM_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	  RTL_FILES="$$files" SYNTH_SDC=$(ROOT)/$(FUNC_SDC) GOLDEN_WORDS=$(RELEASE_DIR)/in/golden.v \
	  $(GATESYN) $(ROOT)/tools/golden_words.tcl > $(GOLDEN_DIR)/synth.log 2>&1
	cp $(SYNTH_NETLIST) $(RELEASE_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(RELEASE_DIR)/in/stages
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(call quoted_list,$(realpath $(EQUIV_LIBS)))|" \
	  -e "s|@CLOCKS@|$(call quoted_list,$(EQUIV_CLOCKS))|" -e "s|@THREADS@|$(NUM_CORES)|" \
	  -e "s|@WALL_S@|$(RELEASE_WALL_S)|" -e "s|@RSS_GB@|$(RELEASE_RSS_GB)|" \
	  $(ROOT)/tools/equiv_release.yaml.in > $(RELEASE_DIR)/job.yaml
	awk -F'\t' 'NF > 4 && $$1 !~ /^#/ && $$2 != "kept"' $(GOLDEN_DIR)/synth/stages/ladder.txt > $(RELEASE_DIR)/golden_removed.tsv
	@echo "golden $(GOLDEN_REF) = $$(cat $(RELEASE_DIR)/golden.commit)," \
	  "$$(wc -l < $(RELEASE_DIR)/golden_removed.tsv) register bits that its synthesis left out (golden_removed.tsv)"
	cd -P $(RELEASE_DIR) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  test $$status -eq 0 || python3 $(ROOT)/tools/release_difference.py report.json; \
	  tail -n 1 eqcheck.out; exit $$status
