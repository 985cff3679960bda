# Vidalia-DPC ECO layout pictures

ECO_PATCH_JSON ?= $(ECO_BUILD)/reports/patch.json
ECO_REROUTED ?= $(ECO_BUILD)/reports/5_patch_rerouted.txt
ECO_PICTURE_DIR = $(ECO_BUILD)/picture
ECO_PICTURE_BOXES = $(ECO_PICTURE_DIR)/6_final.boxes

# Fence of the close view
# The middle fence of the spine holds the AXI slave and the configuration.
ECO_PICTURE_FENCE ?= middle
ECO_PICTURES = runs/vidalia_dpc_$(ECO_NAME)-final.png runs/vidalia_dpc_$(ECO_NAME)-$(ECO_PICTURE_FENCE).png

# Run openroad on two threads, beside other jobs
ECO_PICTURE_THREADS := 2
ECO_PICTURE_OPENROAD = TMPDIR=/tmp openroad -no_init -no_splash -threads $(ECO_PICTURE_THREADS) -exit

.PHONY: eco-picture
eco-picture: $(ECO_PICTURES)

# Write the boxes of the final ECO top, new cells and rerouted wires too
$(ECO_PICTURE_BOXES): $(ECO_BUILD)/6_final.odb $(ECO_PATCH_JSON) $(ECO_REROUTED) flow/vidalia_dpc_eco/picture.tcl
	@mkdir -p $(@D)
	@echo "eco-picture: boxes of $<, log in $(ECO_PICTURE_DIR)/picture.log"
	PICTURE_DB=$< PICTURE_BOXES=$@.new PICTURE_NEW_CELLS=$(ECO_PATCH_JSON) PICTURE_REROUTED=$(ECO_REROUTED) \
		$(ECO_PICTURE_OPENROAD) -log $(ECO_PICTURE_DIR)/picture.log flow/vidalia_dpc_eco/picture.tcl
	mv $@.new $@

# Draw the whole top, and a close view of the fence
$(word 1,$(ECO_PICTURES)): $(ECO_PICTURE_BOXES) flow/vidalia_dpc_eco/picture.py
	klayout -b -r flow/vidalia_dpc_eco/picture.py -rd boxes_file=$< -rd png_file=$@

$(word 2,$(ECO_PICTURES)): $(ECO_PICTURE_BOXES) flow/vidalia_dpc_eco/picture.py
	klayout -b -r flow/vidalia_dpc_eco/picture.py -rd boxes_file=$< -rd png_file=$@ -rd view=$(ECO_PICTURE_FENCE)
