# LAYOUT PICTURES
# The pictures are drawn from the routed database as it stands, so the
# target does not rebuild it.
PICTURES = $(FLOW_WORK)/pictures
PICTURES_ODB ?= $(FLOW_RESULTS)/6_final.odb

.PHONY: pictures

pictures:
	@test -f $(PICTURES_ODB) || { echo "pictures: no routed database $(PICTURES_ODB)"; exit 1; }
	rm -f $(PICTURES)/units.png $(PICTURES)/clock_tree.png $(PICTURES)/scan_chains.png
	mkdir -p $(PICTURES)
	ODB_FILE=$(PICTURES_ODB) PICTURE_DIR=$(PICTURES) RUN_NAME=$(RUN) \
	  openroad -python -no_init $(PROJECT_ROOT)/scripts/layout_pictures.py > $(PICTURES)/pictures.log 2>&1 \
	  || { grep '^layout_pictures:\|Error' $(PICTURES)/pictures.log; exit 1; }
	sed -n '/^memories:/,/^pictures written/p' $(PICTURES)/pictures.log | grep -v '^swig/python\|^\[WARNING GUI'
