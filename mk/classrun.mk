# ============================================================================
# classrun.mk : class-run revision sources from the frozen base
# ============================================================================
# The base RTL, bench and design files stay as they are. The revision's
# changes are patches in eco/, applied in name order to a copy in the build
# folder, so that make rebuilds both revisions from committed files.

CLASSRUN_DIR     := $(BUILD)/classrun/src
CLASSRUN_PATCHES := $(sort $(wildcard $(ROOT)/eco/classrun_*.patch))
CLASSRUN_COPY    := rtl tb designs constraints
# The design files name their sources from the project's root, so the
# copies' paths are rewritten to the patched sources.
CLASSRUN_REL     := $(patsubst $(ROOT)/%,%,$(CLASSRUN_DIR))

.PHONY: classrun-src
classrun-src: $(CLASSRUN_DIR)/.applied

$(CLASSRUN_DIR)/.inputs: FORCE
	$(call stamp,$@,$(CLASSRUN_PATCHES) $(foreach dir,$(CLASSRUN_COPY),$(sort $(wildcard $(ROOT)/$(dir)/*.* $(ROOT)/$(dir)/*/*.*))))

$(CLASSRUN_DIR)/.applied: $(CLASSRUN_DIR)/.inputs
	@test -n "$(CLASSRUN_PATCHES)" || { echo "classrun: no patch in eco/"; exit 1; }
	@rm -rf $(CLASSRUN_DIR).new && mkdir -p $(CLASSRUN_DIR).new
	@cd $(ROOT) && cp -r $(CLASSRUN_COPY) $(CLASSRUN_DIR).new/
	@for patch in $(CLASSRUN_PATCHES); do \
	  echo "classrun: applying $$(basename $$patch)"; \
	  patch -s -p1 -d $(CLASSRUN_DIR).new --no-backup-if-mismatch -i $$patch || exit 1; \
	done
	@sed -i -e 's#"rtl/#"$(CLASSRUN_REL)/rtl/#g' -e 's#"tb/#"$(CLASSRUN_REL)/tb/#g' \
	  $(CLASSRUN_DIR).new/designs/*.json
	@cp $(CLASSRUN_DIR)/.inputs $(CLASSRUN_DIR).new/.inputs
	@rm -rf $(CLASSRUN_DIR) && mv $(CLASSRUN_DIR).new $(CLASSRUN_DIR)
	@touch $@

# ---------------------------------------------------------------- layouts
# The revision is built by the same flow in a folder of its own, from the
# patched RTL. The lane is placed and routed again in the base lane's
# outline, pins and macro places, which the same floorplan scripts give.
# The context partition is reused as built: the revision's folder links to
# the base build's, its views are written again from that database, and
# its GDS is merged from there. The top is placed and routed again on the
# revision's lane views. Only the lane and top targets are made in the
# revision's folder, so the link never rebuilds the base partition.
CLASSRUN_BUILD := $(BUILD)/classrun

# The revision's lane fills more of the frozen core than the base lane, so
# its synthesis puts up to 24 registers behind each clock gate, where at
# most six go by default. That leaves 439 gates of 1,239. Wider gates save
# less, because the tree then buffers behind them.
CLASSRUN_GATE_BITS ?= 24
# Its gated tree is deeper, and its output port registers saw their clock
# 53 ps after its input ones at SS, over sign-off's 44.4 ps bound. The flow
# delays the free clock's tree until the two means lie within 15 ps
# (flow/common/free_tree_balance.tcl).
CLASSRUN_CTS_VARS ?= FREE_TREE_BALANCE=15 FREE_TREE_CORNER=slow FREE_TREE_BUFFERS=4 \
                     FREE_TREE_DELAY_CELL=BUFx4f_ASAP7_75t_R
CLASSRUN_MAKE   = $(MAKE) --no-print-directory BUILD=$(CLASSRUN_BUILD) RTL_DIR=$(CLASSRUN_DIR)/rtl \
                  SYNTH_GATE_BITS_pps_lane=$(CLASSRUN_GATE_BITS) \
                  CTS_VARS_pps_lane='$(CLASSRUN_CTS_VARS)' ORFS_VARS_pps_lane='$(CLASSRUN_CTS_VARS)' \
                  ORFS_VARS_pps_slice='VIEW_DIR=$(CLASSRUN_BUILD)/views "ADDITIONAL_GDS=$(CLASSRUN_BUILD)/pps_lane/final.gds $(CLASSRUN_BUILD)/pps_ctx/final.gds"'

.PHONY: classrun-layouts classrun-lane classrun-views classrun-top classrun-ctx-link
classrun-lane: classrun-src
	$(CLASSRUN_MAKE) final-pps_lane

classrun-ctx-link:
	@test -s $(BUILD)/pps_ctx/final.gds || { echo "classrun: build the base context partition first (make final-pps_ctx)"; exit 1; }
	@mkdir -p $(CLASSRUN_BUILD)
	@ln -sfn $(BUILD)/pps_ctx $(CLASSRUN_BUILD)/pps_ctx

classrun-views: classrun-lane classrun-ctx-link
	$(CLASSRUN_MAKE) views

classrun-top: classrun-views
	$(CLASSRUN_MAKE) final-pps_slice

classrun-layouts: classrun-top

# ---------------------------------------------------------------- area recovery proof
# Modules rewritten for area after release 1.0 must keep exactly the
# function of that release's patched RTL. Each is proved equal to it.
CLASSRUN_EQUIV_REF     ?= 49cdd841e65791d2a993b09f5afb2ea1dfc72e78
CLASSRUN_EQUIV_MODULES ?= pps_lane_scan_select

.PHONY: classrun-module-equiv
classrun-module-equiv: classrun-src
	python3 $(ROOT)/scripts/module_equiv.py --root $(ROOT) --commit $(CLASSRUN_EQUIV_REF) \
	  --patch classrun_rtl.patch --rtl $(CLASSRUN_DIR)/rtl --work $(CLASSRUN_BUILD)/module_equiv \
	  --support=pps_lane_scan_lowest.sv -- $(CLASSRUN_EQUIV_MODULES)

# A stage of the revision's lane or top by name, for work on one stage:
# make classrun-place-pps_lane, classrun-grt-pps_slice. The context
# partition has no such rule, since its folder is the base build's.
classrun-%-pps_lane: classrun-src
	$(CLASSRUN_MAKE) $*-pps_lane

classrun-%-pps_slice: classrun-src
	$(CLASSRUN_MAKE) $*-pps_slice
