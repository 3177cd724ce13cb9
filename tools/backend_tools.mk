###############################################################################
# backend_tools.mk  Commands of the GDS merge and the views
###############################################################################

STREAM_TOOL := klayout

# stream DEF GDS LOG: the routed DEF with the kit's cell layouts; memories
# without a layout stay black boxes.
stream = $(STREAM_TOOL) -zz -r flow/finish.py \
	-rd platform_dir=$(FLOW_HOME)/platforms/asap7 \
	-rd def_file=$(1) -rd out_file=$(2) -rd top=$(TOP) -rd black_boxes='fakeram.*' \
	> $(3) 2>&1

# view VIEW: one session of flow/views.tcl, the abstract or one corner's
# timing model, with its log in the build folder.
view = VIEW=$(1) $(LAYOUT_TOOL) -threads 4 -exit flow/views.tcl > $(FLOW_DIR)/views_$(1).log 2>&1 \
	&& tools/check_log.sh $(FLOW_DIR)/views_$(1).log
