# release 1.7: the lower-power build's own layout on top of the settings that it shares with the
# derivative (flow/tall_config.mk includes flow/lp_config.mk, never this file)
include $(dir $(lastword $(MAKEFILE_LIST)))lp_config.mk

# each write-strobe gate's flops kept together with their logic: the clock net of every
# entry-level gate weighs four times a plain net in global placement. Spread over the tracker,
# one entry's 46 address flops took 59.7 ps in their gate and 40.9 ps in its entry buffer
# (lp-01, run 13), and the data buffer's read clocks were padded to them
export PRE_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/gate_net_weights.tcl
export GATE_NET_WEIGHT      = 4

# an entry-level gate over 100 flops needs two leaf levels, so the regional gate drives it
# directly, without an entry buffer (tall-01, run 5)
export CLOCK_ENTRY_DIRECT_SINKS = 100
