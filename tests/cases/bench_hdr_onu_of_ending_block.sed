# =============================================================================
# bench_hdr_onu_of_ending_block.sed : error ONU taken from the ending block
# =============================================================================

# The sequencer reports the ONU of the block that ends a failed header, not
# the header's own. The headers run must fail at the header that another
# ONU interrupts:
#   sed -f tests/cases/bench_hdr_onu_of_ending_block.sed rtl/fdeq_seq.sv > build/verif/cases/fdeq_seq.sv
s/header_error_onu <= header_active ? header_onu : port_onu;/header_error_onu <= port_onu;/
