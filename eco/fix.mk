# REVISION 2
# The frozen RTL and bench stay as committed. Revision 2's RTL and bench
# changes are patches, applied to a fresh copy on every call. A patch that
# needs fuzz or leaves a reject stops the build.
FIX_DIR = build/fix
FIX_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: fix-sources fix-bench-quick

fix-sources:
	rm -rf $(FIX_DIR)/src
	mkdir -p $(FIX_DIR)/src
	cp -r rtl tb sim design.json $(FIX_DIR)/src/
	for patch in $(FIX_PATCHES); do \
	  patch -d $(FIX_DIR)/src -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || \
	    { echo "fix-sources: $$patch does not apply" >&2; exit 1; }; \
	done

# Patched bench on the patched RTL, every run of the design's bench list.
fix-bench-quick: fix-sources
	scripts/run_bench.sh $(FIX_DIR)/src $(FIX_DIR)/bench
