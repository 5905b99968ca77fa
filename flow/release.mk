# RELEASE LAYOUT
# The base is release 1.2's layout, built from that commit's sources by its own
# Makefile in BASE_SOURCE, whose build folder is its own. Its routed DEF must
# equal release 1.2's byte for byte before the release's edit list is applied
# to it. build/layout then holds the ECO's database, DEF, netlist, SPEF and GDS,
# and copies of the base's stages up to global routing.
BASE_SUM = eco/base.sha256
BASE_FILES = $(addprefix $(BASE_LAYOUT)/,$(DESIGN_NAME).odb $(DESIGN_NAME).def 14_eco.spef)

# The base's make gets a clean environment, because this make's settings and
# any variable on its command line would reach release 1.2's Makefile
# otherwise. Its thread count is pinned too: release 1.2 gives its detailed
# route 8 threads, which the synthesis's constraint check inherits. Its stage
# commands run with 4 threads either way. The lock keeps a second call under
# make -j from building in the same folder.
BASE_ENVIRONMENT = PATH HOME PDK_ROOT PDK FLOW_HOME PYTHON_EXE TMPDIR TERM LANG LC_ALL
BASE_MAKE = flock $(BUILD)/base/lock env -i $(foreach name,$(BASE_ENVIRONMENT),$(if $($(name)),$(name)='$($(name))')) \
  $(MAKE) --no-print-directory -C $(BASE_SOURCE) PNR_THREADS=$(PNR_THREADS)

.PHONY: base base-source base-equiv base-check-bad eco-frozen

# SOURCES
# Unpacked at every call, in well under a second. The archive keeps the
# commit's time on every file, so the base's make sees nothing new.
base-source:
	@git rev-parse --git-dir > /dev/null 2>&1 \
	  || { echo "BASE FAIL: $(CURDIR) is not a git clone, and the base is built from commit $(BASE_COMMIT) (release $(BASE_RELEASE))"; exit 1; }
	@git cat-file -e '$(BASE_COMMIT)^{commit}' 2> /dev/null \
	  || { shallow=$$(git rev-parse --is-shallow-repository); \
	       echo "BASE FAIL: commit $(BASE_COMMIT) (release $(BASE_RELEASE)), whose sources the base is built from, is not in this clone$$([ "$$shallow" = true ] && echo ', which is shallow')."; \
	       echo "Fetch the history with 'git fetch --unshallow', or that commit alone with 'git fetch origin $(BASE_COMMIT)'."; \
	       exit 1; }
	@mkdir -p $(BASE_SOURCE)
	@git archive -o $(BASE_SOURCE).tar $(BASE_COMMIT)
	@tar -xf $(BASE_SOURCE).tar -C $(BASE_SOURCE)

# BASE
# $(call base_check,DEF) passes only on the committed sum of release 1.2's
# routed DEF
base_check = expected=$$(cut -c 1-64 $(BASE_SUM)); actual=$$(sha256sum < $(1) | cut -c 1-64); \
  if [ -n "$$actual" ] && [ "$$actual" = "$$expected" ]; then \
    echo "BASE CHECK PASS: $(1) is release $(BASE_RELEASE)'s routed DEF, sha256 $$actual"; \
  else \
    echo "BASE CHECK FAIL: $(1) has sha256 $${actual:-(none)}, not release $(BASE_RELEASE)'s $$expected ($(BASE_SUM))"; \
    false; \
  fi

$(BASE_FILES) &: base-source FORCE
	@echo "base: release $(BASE_RELEASE) from commit $(BASE_COMMIT) in $(BASE_SOURCE)"
	@start=$$(date +%s); \
	$(BASE_MAKE) gds || exit 1; \
	echo "base: $$(( $$(date +%s) - start )) s"
	@$(call base_check,$(BASE_LAYOUT)/$(DESIGN_NAME).def)

# A base that fails the check is kept to be looked at
.PRECIOUS: $(BASE_FILES)

base: $(BASE_FILES)

# The check must also fail on a copy of the base DEF with one byte changed,
# the last digit of the first placed cell's x, which moves it by 1 nm
BASE_BAD_DIR = $(BUILD)/base/bad

base-check-bad: $(BASE_FILES)
	@rm -rf $(BASE_BAD_DIR) && mkdir -p $(BASE_BAD_DIR)
	@sed '0,/+ PLACED ( [0-9]*0 /s/\(+ PLACED ( [0-9]*\)0 /\11 /' $(BASE_LAYOUT)/$(DESIGN_NAME).def \
	  > $(BASE_BAD_DIR)/$(DESIGN_NAME).def
	@changed=$$(cmp -l $(BASE_LAYOUT)/$(DESIGN_NAME).def $(BASE_BAD_DIR)/$(DESIGN_NAME).def | wc -l); \
	test "$$changed" -eq 1 || { echo "BASE CHECK BAD FAIL: the copy differs in $$changed bytes, not one"; exit 1; }
	@if ( $(call base_check,$(BASE_BAD_DIR)/$(DESIGN_NAME).def) ) > $(BASE_BAD_DIR)/check.log 2>&1; then \
	  cat $(BASE_BAD_DIR)/check.log; echo "BASE CHECK BAD FAIL: the check passed a DEF with one byte changed"; exit 1; fi
	@grep "^BASE CHECK FAIL" $(BASE_BAD_DIR)/check.log \
	  || { cat $(BASE_BAD_DIR)/check.log; echo "BASE CHECK BAD FAIL: the check failed for another reason"; exit 1; }
	@echo "BASE CHECK BAD PASS: the check failed on the base DEF with one byte changed"

# EQUIVALENCE
# The base's placed netlist against release 1.2's RTL, by release 1.2's own
# target
base-equiv: base-source
	$(BASE_MAKE) equiv EQ_JOB=placed EQ_NETLIST=build/layout/9_global_place.odb EQ_STAGES=- EQ_KIND=scan

# BASE STAGES
# The ECO moves no cell, so the stages up to global routing are the base's.
# Each is copied into the release folder when a target reads it, and only
# when its content differs. A copy keeps the base's time, so the ECO's files
# stay the newest in the folder.
BASE_STAGES = 1_floorplan 2_keepout 3_macros 4_pins 5_scan_swap 6_pdn 7_place_initial 8_scan_stitch \
  9_global_place 10_repair_place 10_1_spares 11_clock_tree

# Arguments: stage, kinds of file
define base_stage
$(addprefix $(RELEASE_LAYOUT_DIR)/$(1).,$(2)) &: base-source FORCE
	@$$(BASE_MAKE) build/layout/$(1).odb
	@mkdir -p $(RELEASE_LAYOUT_DIR)/logs
	@for kind in $(2); do \
	  cmp -s $(BASE_LAYOUT)/$(1).$$$$kind $(RELEASE_LAYOUT_DIR)/$(1).$$$$kind \
	    || cp -p $(BASE_LAYOUT)/$(1).$$$$kind $(RELEASE_LAYOUT_DIR)/$(1).$$$$kind || exit 1; \
	done
endef

$(foreach stage,$(BASE_STAGES),$(eval $(call base_stage,$(stage),odb def)))
$(eval $(call base_stage,12_global_route,odb def guide))

# The stages that targets read as they stand, without a rule of theirs to
# make them, come with the release's layout
READ_STAGES = 9_global_place 10_repair_place 10_1_spares 11_clock_tree 12_global_route

ifeq ($(abspath $(LAYOUT_DIR)),$(abspath $(RELEASE_LAYOUT_DIR)))
gds: $(foreach stage,$(READ_STAGES),$(RELEASE_LAYOUT_DIR)/$(stage).odb)
endif

# RELEASE ECO
$(eval $(call metal_eco_stage,$(RELEASE_LAYOUT_DIR),$(BASE_LAYOUT),$(RELEASE_EDITS)))

$(RELEASE_LAYOUT_DIR)/13_detail_route.odb:
	@echo "LAYOUT FAIL: the routed database in $(RELEASE_LAYOUT_DIR) is the ECO's $(DESIGN_NAME).odb, and the stages run from scratch with LAYOUT_DIR=build/exp/NAME"
	@exit 1

# The last stage's names give the ECO's own files, so that a later ECO can
# take build/layout as its base
$(RELEASE_LAYOUT_DIR)/14_eco.%: $(RELEASE_LAYOUT_DIR)/$(DESIGN_NAME).%
	cp $< $@

# FROZEN COMPARISON
# Sign-off's comparison of the ECO with its base, in make signoff
ECO_FROZEN_OUT = $(BUILD_DIR)/signoff/eco_frozen

eco-frozen: $(RELEASE_LAYOUT_DIR)/$(DESIGN_NAME).gds
	signoff run signoff/tucana_desp_eco.toml -D layout=$(RELEASE_LAYOUT_DIR) -D base=$(BASE_LAYOUT) --only frozen \
	  --out $(ECO_FROZEN_OUT)
