# =============================================================================
# trunk_rule_faults.tcl : routed top with trunk nets off the rule
# =============================================================================

# Run from the project's root on a routed top whose trunk carries no rule,
# such as release 2.1's:
#   FDEQ_BUILD=<build of release 2.1>/fdeq_slice <layout tool> tests/cases/trunk_rule_faults.tcl
# or on a routed top of this release with FDEQ_STRIP_RULE=1, which takes the
# rule off the first trunk net. The check must list the nets and fail.
source flow/fdeq_slice/setup.tcl
source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/clock.tcl
source flow/fdeq_slice/trunk.tcl

read_db $build/final.odb
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
if {[info exists ::env(FDEQ_STRIP_RULE)] && $::env(FDEQ_STRIP_RULE) eq "1"} {
  [lindex [trunk_rule_nets $clock_net] 1] setNonDefaultRule NULL
}
check_trunk_rule $clock_net /tmp/trunk_rule_faults.txt
