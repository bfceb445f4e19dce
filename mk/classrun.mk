# ============================================================================
# classrun.mk : class-run revision sources from the frozen base
# ============================================================================
# The base RTL, bench and design files stay as they are. The revision's
# changes are patches in eco/, applied in name order to a copy in the build
# folder, so that make rebuilds both revisions from committed files.

CLASSRUN_DIR     := $(BUILD)/classrun/src
CLASSRUN_PATCHES := $(sort $(wildcard $(ROOT)/eco/classrun_*.patch))
CLASSRUN_COPY    := rtl tb designs constraints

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
	@cp $(CLASSRUN_DIR)/.inputs $(CLASSRUN_DIR).new/.inputs
	@rm -rf $(CLASSRUN_DIR) && mv $(CLASSRUN_DIR).new $(CLASSRUN_DIR)
	@touch $@
