# =============================================================================
# settings.tcl : laypnr settings for every layout stage
# =============================================================================

# No noise cures: laypnr buffers nets over hardened blocks and macros for
# sharper edges, which no sign-off limit asks for. At the top that added
# 2,190 buffers in one global route.
set_signoff_parts -noise_cures 0
