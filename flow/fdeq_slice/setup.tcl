# =============================================================================
# setup.tcl : top settings by stage
# =============================================================================

set design        fdeq_slice
set build         $::env(FDEQ_BUILD)
set sdc_file      constraints/fdeq_slice.sdc
set macro_masters {fakeregfile_64x64}
set block_views   [list fdeq_lane [file dirname $build]/fdeq_lane/views]

# =============================================================================
# Floorplan
# =============================================================================
set die_width      310.0
set die_height     194.0
set core_margin    1.08
set lane_strip     15.0
set lane_channel   4.4
set trn_offsets    {24.0 24.0 60.0 24.0}
set bump_origin    {45.0 30.0}
set m8_strap_width 2.0
set m9_strap_width 3.0
set routing_layers M2-M7

# =============================================================================
# Placement
# =============================================================================
# From placement on, every stage times the sign-off modes together.
set mode_constraints {
  func  constraints/fdeq_slice.sdc
  bist  constraints/fdeq_slice.sdc
  shift constraints/fdeq_slice_shift.sdc
}
set place_density 0.60
set scan_roots    {clk_core {16 17 18} clk_ctl {19}}

# Spare cells (specification section 15): one cluster of this mix within
# spare_plan_reach um of every register, with spare_reach um the limit on
# the final layout, in the band and the west strip, never over the lanes or
# in the channels between them. The first flip-flop holds 0 and the second
# 1, as in the lane. They stand behind the leaf gates of the BIST, control,
# sequencer and training store groups, which are open on under 5% of
# cycles at full load, never on the free branch.
set spare_reach        20.0
set spare_plan_reach   18.0
set spare_grid_step    2.5
set spare_macro_margin 2.0
set spare_clock_gates  {*u_group_gate.u_icg *u_context_gate.u_icg}
set spare_clock_units  {u_bist u_ctl_core u_seq u_trn_store}
set spare_clock_reach  20.0
set spare_mix {
  inv1   INVx1_ASAP7_75t_R    2 hi
  inv4   INVx4_ASAP7_75t_R    1 hi
  buf2   BUFx2_ASAP7_75t_R    1 lo
  buf4   BUFx4f_ASAP7_75t_R   1 lo
  nand2  NAND2x1_ASAP7_75t_R  2 lo
  nor2   NOR2x1_ASAP7_75t_R   2 hi
  aoi22  AOI22x1_ASAP7_75t_R  2 hi
  oai22  OAI22x1_ASAP7_75t_R  1 hi
  xor2   XOR2x1_ASAP7_75t_R   1 hi
  dff    SDFHx1_ASAP7_75t_R   2 {lo hi}
}

# =============================================================================
# Clock tree
# =============================================================================
set port_buffer        BUFx6f_ASAP7_75t_L
set clock_layers       M6-M7
# A BUFx4 on the trunk to the lanes took 58 ps, and the whole tree waits for
# the lanes, so the tree has no BUFx4. SLVT buffers cut the insertion, on
# which the frequency-domain port paths pay the 5% derates both ways.
set clock_buffers      {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer  BUFx12f_ASAP7_75t_SL
# Each branch's leaves are built on their own and then aligned by chains,
# whose step is about 14 ps, so the leaves take a tighter bound than the
# 25 ps that the whole level may spread.
set clock_max_skew     12

set group_gate_names  {*u_group_gate.u_icg *u_context_gate.u_icg}
set group_gate_cell   ICGx8DC_ASAP7_75t_SL
set trunk_buffer      BUFx24_ASAP7_75t_SL
set branch_buffer     BUFx16f_ASAP7_75t_SL
set trunk_offset      10.0
set delay_buffer      BUFx2_ASAP7_75t_SL
set chain_driver      BUFx12f_ASAP7_75t_SL
set delay_buffer_step 14.0
set gate_lead_target  230.0
set gate_lead_limit   260.0
set macro_clock_lead   80
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set macro_buffer_delay 20
set store_gate_delay   60
set setup_margin       10

# The trunk keeps twice the spacing on the clock's layers. Wire delay hardly
# changes from SS to FF and cell delay falls by 40%, so a branch with more
# wire than the others comes late at FF once it is aligned at SS. Besides
# adding or taking out an SLVT chain buffer, the trim may therefore make a
# chain buffer its LVT or RVT twin, or move a group gate down the ladder
# below to the RVT ICGx2, whose delay falls by 55% to FF: each such step
# moves its branch earlier at FF against SS. On the routed wires a gate
# keeps its cell, since a gate of another size is placed anew and the
# feeder's net that its neighbours share is routed again. The last trim,
# in the final stage, routes only its own chain nets again. The mean
# insertion at SS stays 1.6 ps under release 2.0's 357.6 ps.
set trunk_rule         trunk_rule
set trunk_rule_spacing {M6:M7 *2}
set gate_ladder        {ICGx8DC_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_R}
set trim_moves         {add remove slower faster gate_slower gate_faster}
set trim_routed_moves  {add remove slower faster}
set trim_final_moves   {add remove slower faster}
set trim_mean_limit    356.0
# Cells that the final stage may give the buffers that clock the latest
# register at FF alone, and how many it may size.
set late_leaf_cells    {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set late_leaf_rounds   4
# Slew at SS above which a gate that drives registers becomes its SLVT twin:
# about 51 ps at TT, where sign-off allows 60, by the ratio of 1.57 between
# SS and TT measured at the worst gate.
set gate_slew_limit    80

# =============================================================================
# Routing
# =============================================================================
set route_adjustment 0.25

# =============================================================================
# ECO and fill
# =============================================================================
set eco_hold_margin 5

# Hold is repaired with RVT and LVT buffers, and the frequency-domain
# inputs with SLVT buffers alone.
set hold_buffers       {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set input_hold_buffers {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}

# SLVT cells with this much setup slack become LVT after the repairs, until
# the share is down to the target, under the specification's 32%. Their
# loads keep a slew 40 ps under the kit's 320 ps limit.
set recover_margin  25
set slvt_target     24
set recover_slew    280
set fill_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
