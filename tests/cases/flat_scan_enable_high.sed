# =============================================================================
# flat_scan_enable_high.sed : top netlist with one scan enable tied high
# =============================================================================

# The first flip-flop of chain 16 then loads scan_in in func, so the cut of
# scan_in's setup check is no longer true. The flat timing check must fail:
#   sed -f tests/cases/flat_scan_enable_high.sed build/fdeq_slice/final.v > build/own/cases/slice_scan.v
#   make own-flat-timing-func-SS OWN_STAGE=final SLICE_NETLIST=build/own/cases/slice_scan.v
/\\u_ctl_core\.cmd_wdata\[5\]\$_DFFE_PP_ /,/;$/ s/\.SE([^)]*)/.SE(1'b1)/
