.. ============================================================================
.. rtl_freeze.rst : RTL freeze and the changes that led to it
.. ============================================================================

=============================
RTL freeze at commit f65b079
=============================

1 Freeze
========

The RTL is frozen at commit ``f65b079``. From there on an RTL change needs a
reason from a report, a review or a failing test, and the sign-off
configurations keep coverage in continuous integration.

2 Changes after the first full pass
===================================

Each change after the first routed layouts was asked for by a report or a
test, as listed below. The last one came after the freeze.

===========  ==============================================  ================================================
Commit       Change                                          Asked for by
===========  ==============================================  ================================================
``342da47``  INV_MULTS from 2 to 3                           first synthesis, 72,300 cells against 131,000
``07bbae4``  own clock gates on the merge's first stage and  own clock-gating check, 87.5% of the top's flops
             on the estimate register                        gated against 90%
``d7b2da7``  RTL assertions wait for a known reset           four-state run, assertions fired on an unknown
                                                             reset at the first edges
``f65b079``  the merge's reset held one cycle longer         test=reset_core, a one-cycle core reset let a
                                                             bin out 5 cycles after the pin was sampled
``7bea392``  a cycle without a slot inside a block breaks    test=headers, broken block case 8: a TRAIN_X
             the block, as a slot out of order does          block split by two idle cycles retrained
                                                             (egress data check at edge 38422)
===========  ==============================================  ================================================

3 State at the freeze
=====================

At the freeze the bench passes all twelve runs at both levels (test=workload
gives 4.0 egress bins a cycle and a latency of 113 cycles). The mutants run
of the lane, on the bench of commit ``102d952``, caught 28 of 30 over all
modules and 18 of 20 in control logic, and that of the top 29 of 30 and 18 of
20. Coverage was 100% of lines and branches in the lane and 99.7% in the
top. The figures of the whole sign-off runs on the frozen RTL are in the
records ``signoff_lane`` and ``signoff_slice``.
