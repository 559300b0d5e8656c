Run engine-20: the L/D memory in the south band
===============================================

RTL of commit d5145fd (the synthesis of run engine-18, copied), the
floorplan of commit 3341a3b: the L/D memory centred in the south band's gap
between ``qrow1`` and ``kv4`` (x 388.692 um, y 64.560 um, R0, pins west),
and for the first time both the routed tile's abstract in the floorplan and
the routed tile's timing views (run tile-11, finished from its routed
database) in the clock and global-route stages. Every other script is
run engine-18's. 4 threads, beside the tile's ECO (8 threads), a tile
sign-off run and a clock study.

.. list-table::
   :header-rows: 1

   * - Stage
     - engine-18 (L/D north-west)
     - engine-20 (L/D south centre)
   * - place, placement parasitics, SS (ideal clock)
     - +4.2 ps
     - +6.2 ps
   * - place, the stage's global-route parasitics, SS
     - -69.0 ps, TNS -1.02 ns, overflow 1,123
     - -58.3 ps, TNS -1.02 ns, overflow 1,766 (M3 1,445, M5 321)
   * - clock tree, placement parasitics: setup SS / hold FF
     - -30.7 ps (TNS -0.18 ns) / +5.2 ps
     - -37.5 ps (TNS -0.24 ns) / +5.3 ps
   * - clock arrival after the tree: registers / memories / tile pins
     - up to 667.1 (mean 646.2) / 606.9-627.9 / 405.8-417.1 ps
     - up to 655.3 (mean 637.1) / 599.6-621.5 / 401.9-411.9 ps
   * - global route: setup SS / hold FF
     - -187.6 ps (TNS -19.8 ns) / -31.8 ps (TNS -1.16 ns)
     - -189.6 ps (TNS -8.94 ns) / -32.4 ps (TNS -2.81 ns)
   * - global route overflow
     - 540 (M3 329, M5 161)
     - 382 (M5 165, M7 162, M4 25, M6 17)
   * - cells after the tree
     - 105,002 (engine-15)
     - 104,882

Stage times: floorplan 30 s, power grid 780 s, global placement 359 s,
place 2,069 s, clock tree 1,259 s, global route 874 s.

What the move did, on global-route parasitics at SS: no path into
``write_ld_data``, out of the L/D memory or out of the L/D feeder is among
the stage report's twenty worst (down to -108.0 ps), where run engine-18's
worst path (-187.6 ps) and seven more of its twenty ran into
``write_ld_data``, and two (-106.0 and -101.1 ps) ran from the feeder into
tiles 6 and 7. TNS fell from -19.8 to -8.94 ns. The congestion report has
no overflow in the south strip over the L/D memory (x 355 to 403 um, items
L-3 and L-4 of the floorplan change in the design review) and 36 units at
the foot of the ``kv4``/``qcol0`` pin channel (x 463 to 495 um, item L-6;
49 in run engine-18). Items L-1, L-2 and L-5 (setup at the L/D write
register and into tiles 6 and 7) are covered only as far as the twenty
worst paths go: none of them is there. Their slack was not read one by
one.

The worst paths now, at SS::

    -189.6  u_sram_p/u_macro -> u_sequencer/u_pds/g_scalar[2].scalar[14]
    -182.2  u_sram_dv0/u_macro -> u_sequencer/u_acc/g_preload[0].preload[31]
    -164.3  merge tree g_lane[1].g_quad[1] round_leading[1] -> sum_n_q[5]
    -139.9  u_sequencer/write_phase[0] -> u_dq_path/u_merge_tree/tree_enable_q
    -116.2  u_reset_clk/g_logic[6].logic_q -> g_scalar[2].u_scalar_gate

Every one of them loses to clock skew more than to its logic: the launch
clock arrives at 709.7 ps (P memory), 746.3 ps (dV memory), 735.7 ps and
768.5 ps, the capture clock at 603.7 to 626.1 ps, so 104 to 165 ps of each
path is the spread of the register tree on global-route parasitics, where
the tree stage balanced the registers to within about 53 ps below 655 ps
on placement parasitics. The P path also carries seven wire buffers across
about 400 um (one stage of 248.4 ps at 42 fF). The engine's register tree
is the next thing to fix: its insertion (about 640 ps) is already over the
specification's 600 ps flat limit before the tile's own tree is added, and
its spread grows after global routing. Hold at FF (-32.4 ps, TNS -2.81 ns)
moved the same way. No detailed routing: timing is not near met.
