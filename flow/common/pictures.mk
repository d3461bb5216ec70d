# pictures of a level's final DEF with marked instances
PICTURE_CONVERT ?= convert
PICTURE_TIMEOUT = 600
PICTURE_COLORS = 32

# The highlights need the GUI, which is started offscreen and never ends on
# its own after an error, so each drawing runs under a time limit. The GUI
# also exits with 0 from a failed script, so the log is read for the result.
# The full drawing is reduced to a palette of a few colours to keep the file
# small.
# $(call picture_marked,LOG,ENVIRONMENT,RESOLUTION,WIDTH)
picture_marked = mkdir -p $(@D) && \
  (QT_QPA_PLATFORM=offscreen PICTURE=$@.full.png RESOLUTION=$(strip $(3)) $(2) \
  timeout $(PICTURE_TIMEOUT) $(OPENROAD) -no_init -gui flow/common/picture_marked.tcl) > $(1) 2>&1 \
  || { tail -n 20 $(1); exit 1; }; \
  grep '^marked: ' $(1) && { ! grep -E '^(missing from|save_image:) ' $(1); } && \
  $(PICTURE_CONVERT) $@.full.png -resize $(strip $(4))x +dither -colors $(PICTURE_COLORS) PNG8:$@ && rm $@.full.png

# tile: SLVT cells green (group 0), spare cells magenta (group 3), and the
# clock gates that release 3.0 added, outside the LMS, ringed in red
TILE_PICTURE_DEF ?= $(TILE_DIR)/final.def
TILE_PICTURE ?= $(TILE_DIR)/xtc_tile_marked.png
TILE_PICTURE_GATES = $(TILE_DIR)/xtc_tile_new_gates.txt
TILE_PICTURE_RESOLUTION = 0.076
TILE_PICTURE_WIDTH = 600
$(TILE_PICTURE_GATES): $(TILE_PICTURE_DEF)
	sed -n 's/^ *- \(\S*\) ICGx[^ ]* .*/\1/p' $< | tr -d '\\' | grep -v '^u_lms\.gates' > $@.new
	test -s $@.new
	mv $@.new $@
$(TILE_PICTURE): $(TILE_PICTURE_DEF) $(TILE_PICTURE_GATES) flow/common/picture_marked.tcl flow/common/kit.tcl
	$(call picture_marked,$(@:.png=.log),KIT_VTS='$(TILE_KIT_VTS)' KIT_CORNER=$(TILE_KIT_CORNER) \
	  IN_DEF=$(TILE_PICTURE_DEF) MARK_MASTERS='*_SL' MASTER_GROUP=0 MARK_INSTANCES='spare_*' INSTANCE_GROUP=3 \
	  MARK_LIST='$(TILE_PICTURE_GATES)' LIST_GROUP=4 LIST_COLOR=red LIST_MARK_SIZE=16, \
	  $(TILE_PICTURE_RESOLUTION),$(TILE_PICTURE_WIDTH))

# top: spare groups cyan (group 2), used spares red (group 4)
# A used spare also gets a red ring, because one cell is smaller than a pixel
# of the picture. The top is drawn at 0.2 um a pixel, at which its cells still
# show, and then reduced.
TOP_PICTURE_DEF ?= $(TOP_DIR)/final.def
TOP_PICTURE_USED ?=
TOP_PICTURE ?= $(TOP_DIR)/adair_xtc_marked.png
TOP_PICTURE_RESOLUTION = 0.2
TOP_PICTURE_WIDTH = 1200
$(TOP_PICTURE): $(TOP_PICTURE_DEF) $(TOP_PICTURE_USED) $(TOP_TILE_LEF) flow/common/picture_marked.tcl flow/common/kit.tcl
	$(call picture_marked,$(@:.png=.log),KIT_VTS='$(TOP_KIT_VTS)' KIT_CORNER=$(TOP_KIT_CORNER) \
	  EXTRA_LEFS='$(TOP_EXTRA_LEFS)' IN_DEF=$(TOP_PICTURE_DEF) MARK_INSTANCES='spare_*' INSTANCE_GROUP=2 \
	  MARK_LIST='$(TOP_PICTURE_USED)' LIST_GROUP=4 LIST_COLOR=red LIST_MARK_SIZE=24, \
	  $(TOP_PICTURE_RESOLUTION),$(TOP_PICTURE_WIDTH))

.PHONY: tile_picture_marked top_picture_marked
tile_picture_marked: $(TILE_PICTURE)
top_picture_marked: $(TOP_PICTURE)
