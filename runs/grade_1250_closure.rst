.. ============================================================================
.. grade_1250_closure.rst : both levels closed at 800 ps
.. ============================================================================

=============================================
Runs grade-2 to grade-9: closure at 800 ps
=============================================

1 Runs
======

Each run rebuilt both levels with ``make final lane-views`` at 8 threads
from the working tree, and each later run restarted from the first stage
whose inputs changed. Figures marked flow are the flow's own timing at the
ECO stage. Figures marked sign-off come from ``signoff run --only`` on the
1.25 GHz configurations. Every figure that crosses an SRAM rests on its
typical-only views and is an estimate.

2 Results
=========

The runs and their figures are listed below.

=========  ==========================================  ===============  ===============  ============
Run        Change                                      Lane setup,      Top setup,       SLVT lane,
                                                       hold, ps         hold, ps         top
=========  ==========================================  ===============  ===============  ============
grade-2    synthesis at 800 ps; ingress port           +29.2, +9.4      +12.3, +10.2     34.7%, 34.8%
           registers ungated                           flow             flow
grade-3    repair_timing -recover_power at global      +30.5, +9.2      +2.1, +9.7       26.3%, 41.1%
           route                                       sign-off         sign-off
grade-4    scan port setup cut in func and bist;       lane unchanged   -12.6, +6.6      31.9% top
           hold trim floor 2 ps over the margin                         flow
grade-5    SLVT clock buffers; recovery moved to the   +28.8, +9.7      +2.8, +7.4       24.0%, 24.0%
           ECO as an own threshold swap                sign-off         flow
grade-6    SLVT twins of the input hold buffers        as grade-5       +15.9, +8.3      24.0% top
                                                                        sign-off, slew
                                                                        fails
grade-7    scan_en and test_mode trees repaired with   as grade-5       +22.3, +3.2      24.0% top
           the ports free                                               sign-off
grade-8    hold trim floor 5 and 4 ps over the margin  as grade-5       +13.9, +8.5      24.0% top
                                                                        sign-off
grade-9    input hold rebuilt with SLVT buffers alone  as grade-5       +21.2, +10.2     24.0% top
                                                                        sign-off
=========  ==========================================  ===============  ===============  ============

Synthesis at 800 ps alone closed every datapath class of release 1.1 at both
levels (grade-2). The lane then needed only its SLVT share held, and its
sign-off slack stayed near +29 ps from grade-3 on. The top's limit was the
frequency-domain inputs from grade-3 to grade-8.

3 Causes and fixes
==================

The repairs at global route sized every cell for slack before detailed
routing, and took both levels' SLVT share to 35 to 43%. repair_timing's own
power recovery either gave back nothing or, at global route, slowed the
port paths that detailed routing then missed by 37 ps (grade-4). The ECO
stage now swaps SLVT cells to their LVT twins by itself on the extracted
route, from the most slack down, while each keeps 25 ps of setup and its
loads keep 280 ps of slew, until 24% is left. Twins share footprint and
pins, so no wire changes.

The scan ports were timed at the core clock in func and bist, where they
carry nothing, and the lanes' far scan ports drew repairs (scan_in[3] to
lane 0 at -19.6 ps, lane 0's scan_out[0] at -26.8 ps after the tree). Their
setup checks are cut in those modes, the hold checks stay, and the flat
timing check proves that every path from scan_in ends on a scan input whose
scan enable is held at 0. On the top netlist of signoff-2 with one scan
enable tied high (``tests/cases/flat_scan_enable_high.sed``) the check
fails, as it must::

    flat_timing func SS: FAIL, scan_in reaches u_ctl_core.cmd_wdata[5]$_DFFE_PP_/SI in func, which is not a scan input held by scan_en at 0

The frequency-domain inputs are bound by hold. With port budgets counted
from the mean arrival, the 5% derates on the reference's and the port
register's insertion ask about 60 ps of the path at FF, and the RVT hold
buffers that give it cost 2.5 times as much at SS::

    fdi_data[51] (grade-4, flow, SS)
      379.1   clock network delay (propagated), reference
      520.0   input external delay
      35.0    port_buffer_fdi_data_51_4976/Y (BUFx2_ASAP7_75t_R)
      142.3   hold7078 to hold7082 (5 x BUFx2_ASAP7_75t_R)
      326.5   clock network delay (propagated), port register
      1.0     slack (MET)

SLVT clock buffers took the top's insertion at SS from 416 to 368 ps and the
lane's from 252 to 221 ps (grade-5). The ECO then takes the inputs' hold
buffers off and repairs their hold again with SLVT buffers alone, which are
1.7 times slower at SS than at FF (grade-9).

Sign-off read 43 pins of the scan_en and test_mode trees at up to 398 ps of
slew against 320 (grade-6), where the flow's timing gives nets that case
analysis holds about 200 ps. The ECO repairs design rules once with those
ports free in every mode, and sign-off's electrical check then passed
(grade-7).

4 Not checked
=============

Grades 2 to 9 ran no whole sign-off, so their DRC, LVS, IR and function
checks were not run. Hold at the fast corner was judged by the flow alone
in runs marked flow. The whole sign-off runs of the result are recorded in
runs/signoff_2_0.rst.

.. image:: slice_final_2_0.png
   :alt: fdeq_slice of release 2.0 at its final stage
