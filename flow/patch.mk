# PATCHED SOURCES
# Release 1.3 keeps the frozen sources of release 1.2 and carries its changes as patches,
# applied in the order listed. The files that they name are copied into the ECO's build
# folder and patched there,
# with a file list for the patched testbench. A copy whose content is unchanged keeps its
# date, so nothing behind it is made again. Sign-off reads them under build/, which its
# design files name.
PATCH := eco/partial_writes/partial_writes.patch eco/holdoff/holdoff.patch
PATCHED_SOURCE := $(BUILD)/eco/partial_writes/source
PATCHED_FILES := $(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(PATCH)))
PATCHED_BENCH_LIST := $(PATCHED_SOURCE)/tb/tb_puppis_evb.f

.PHONY: patched-source
patched-source: $(PATCHED_BENCH_LIST)

$(PATCHED_SOURCE)/inputs.sha: $(PATCH) $(PATCHED_FILES) tb/tb_puppis_evb.f FORCE
	$(call stamp,$(PATCHED_FILES))

$(PATCHED_BENCH_LIST): $(PATCHED_SOURCE)/inputs.sha
	@test ! -L $(PATCHED_SOURCE) || { echo "$(PATCHED_SOURCE) is a link, not a patched copy"; exit 1; }
	@rm -rf $(PATCHED_SOURCE)/new && mkdir -p $(PATCHED_SOURCE)/new
	@cp --parents $(PATCHED_FILES) tb/tb_puppis_evb.f $(PATCHED_SOURCE)/new/
	for file in $(PATCH); do \
	  patch -d $(PATCHED_SOURCE)/new -p1 --forward --no-backup-if-mismatch --reject-file=- < $$file || exit 1; done
	@sed $(foreach file,$(filter %.sv,$(PATCHED_FILES)),-e 's|^$(file)$$|$(PATCHED_SOURCE)/$(file)|') \
	  tb/tb_puppis_evb.f > $(PATCHED_SOURCE)/new/tb/tb_puppis_evb.f
	@cd $(PATCHED_SOURCE)/new && for file in $(PATCHED_FILES) tb/tb_puppis_evb.f; do \
	  mkdir -p ../$$(dirname $$file) && { cmp -s $$file ../$$file || mv $$file ../$$file; }; done
	@rm -rf $(PATCHED_SOURCE)/new
	@touch $@
	@echo "patched copies in $(PATCHED_SOURCE): $(PATCHED_FILES)"

$(addprefix $(PATCHED_SOURCE)/,$(PATCHED_FILES)): $(PATCHED_BENCH_LIST)
