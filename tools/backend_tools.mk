###############################################################################
# backend_tools.mk  Command of the GDS merge
###############################################################################

STREAM_TOOL := klayout

# stream DEF GDS LOG: the routed DEF with the kit's cell layouts; memories
# without a layout stay black boxes.
stream = $(STREAM_TOOL) -zz -r flow/finish.py \
	-rd platform_dir=$(FLOW_HOME)/platforms/asap7 \
	-rd def_file=$(1) -rd out_file=$(2) -rd top=$(TOP) -rd black_boxes='fakeram.*' \
	> $(3) 2>&1
