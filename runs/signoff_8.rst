Closing whole run of the release 1.2 work
=========================================

``make signoff`` ran from a clean checkout of commit 7ee2185, with ``build/``
a link to a new, empty folder, and was brought to commit 23f281a while it
built, which changed only the revision's route stage and sign-off
configuration; the base stages ran again on the changed settings file and
came out as before. It rebuilt both revisions from the RTL to GDS, ran the
sign-off command with ``--record`` on ``signoff/blstm_enc.toml`` (run
``signoff-8``, base layout ``route-13`` with 2,701 spare cells) and on
``signoff/blstm_enc_eco.toml`` (run ``eco-6``, the revision made on the
spares), and then the project's own checks.

Base revision
-------------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 355 s
           fail nets: 1 nets break an antenna rule: net28470 on met3 at u_rev.u_bank[1].u_macro/csb1 (ratio 2056.53, at most 400.00)
   FAIL  electrical   17 of 19 items passed, 618 s
           fail slew/func/ss_100C_1v60: 3 pins over; worst antload114/A 0.8349 ns (at most 0.75), u_fwd.save_data[12]$_DFF_P_/D 0.8349 ns (at most 0.75)
   FAIL  clocks       15 of 16 items passed, 1110 s
           fail port_skew/func/ss_100C_1v60/clk_core: 0.7791 ns (at most 0.5), u_rev.bank_din[23]$_DFF_P_/CLK at 6.977, mean 6.198; 2 of 210 port registers over
   OPEN  mutants      1 of 2 items passed, 2691 s
   PASS  drc          3 of 3 items passed, 4336 s
   SIGNOFF FAIL blstm_enc (not signed off): 25 passed; failed: antenna, clocks, electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed, among them slack in both modes at every corner,
equivalence and the RTL match with the spare flops in the netlist, LVS and
DRC. The three failures are new with this layout and were not in
``signoff/pending`` at the run's commit; they are listed now with their
causes.

- Antenna: the chip select of reverse bank 1 is routed on met3 with a side
  area 5 times the rule over the pin's gate area. The route stage's own
  antenna check passes the net, so nothing repaired it.
- Slew: one net behind an antenna load cell, 0.085 ns over the limit at ss.
  The flow's electrical report lists it without failing.
- Port register skew: the reverse banks' write data registers arrive 0.78 ns
  after the registers' mean at ss. The spare flops joined the tree's sinks,
  and the tree builder padded the root registers' branches with chains of
  small buffers that come out late on the extraction (register skew 0.939 ns
  against 0.599 ns in release 1.1).

Each needs a scripted repair on the routed database, which has not been
written.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-7`` (release 1.1)
     - ``signoff-8``
   * - setup slack, worst at ss (func)
     - +0.324 ns
     - +0.564 ns
   * - setup slack, worst of the run
     - +0.324 ns
     - +0.448 ns
   * - hold slack, worst
     - +0.087 ns
     - +0.090 ns
   * - static drop, worst rail
     - 0.22% (4.0 mV at 328.6 mW)
     - 0.23% (4.07 mV at 331.6 mW)
   * - cell area
     - 1,425,107 um2
     - 1,449,100 um2
   * - DRC, LVS
     - clean
     - clean
   * - mutants caught
     - 25 of 30
     - 25 of 30
   * - verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF FAIL (antenna, clocks, electrical; mutants open)

The project's own checks on the base, run beside the sign-off on the same
build: the scan shift passed through all 16 chains, the four-state reset
simulation passed, the floorplan check passed (44.4% without spares, 45.2%
with them), and the proof by function found the routed netlist equivalent
to the RTL in 14 s.

Revision
--------

Run ``eco-6`` read the revision that the script of commit 23f281a made on the
spares of ``route-13`` (455 spares used, no cell added, moved or resized).
It ended SIGNOFF FAIL:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 292 s      (the base's net28470)
   FAIL  electrical   12 of 19 items passed, 585 s
           fail slew/func/ss_100C_1v60: 225 pins over; worst spare_northwest_channel_2_0_nor2_1_0/B 1.956 ns (at most 0.75)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tlast
   FAIL  slack        39 of 45 items passed, 614 s
           fail setup/func/ss_100C_1v60: -4.8831 ns (at least 0), u_axis_in.beat_index[1]$_DFFE_PP0P_/Q to u_rev_addr.run_last$_DFFE_PP0P_/D; 157 of 43120 endpoints miss
           fail hold/func/ss_100C_1v60: -0.11717 ns (at least 0), s_axis_tlast to spare_pool_0_sdfrtp_1_0/D
   FAIL  frozen       7 of 16 items passed, 861 s     (layers li1 to met4 named in the table, each changed)
   FAIL  clocks       15 of 16 items passed, 1076 s   (the base's port register skew)
   FAIL  equiv        4 of 6 items passed, 2011 s
           fail registers: 130 of 17739 registers' next states differ from the synthesised netlist
           fail resets: 8 of 17712 registers' resets and sets differ from the synthesised netlist: u_rev_addr.g_stream[0].top[2], ...
   FAIL  rtl          4 of 6 items passed, 2254 s
   PASS  mutants      2 of 2 items passed, 2432 s
   PASS  drc          3 of 3 items passed, 4283 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL blstm_enc-eco (not signed off): 23 passed; failed: equiv, rtl, frozen, antenna, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

Passed: lock, design, size, bench, structure, grid, crossings, coverage,
placement, macros, parasitics, corners, exceptions, constrained, sdc,
routing, power, gatesim, ir, mutants, LVS, DRC and the goals, the revision's
cells added and moved among them at 0 (``eco_cells``). The frozen check passed its keep items,
placement and base layers among them, with no exception; it failed the
layers that its table named, since it holds those unchanged, and with the
table naming via4 and met5 (commit 619ec4a) the frozen check alone on the
same layout passed 9 of 9 items.

Sign-off's equiv and rtl pair registers by name. The 8 bits of ``top`` whose
reset value turns to 1 live on set-type spare flops, while the reset-type
flops that held them keep their names and their old cones, so the names pair
with the dead flops. The project's own proof, which names each spare flop
after the register that it holds in its copy (commit 6d278cf), proved the
revision of commit 5690d0d on the same base equivalent in 12 s, but it does
not stand in for the sign-off's match by name.

The revision of this run also broke scan chains 3 and 5; commit 9e054a2
fixed that (run record Spare cells and the revision in metal).

Not run: the project's own checks that ``make signoff`` runs after the
sign-off, which the session stopped at their start; they were run by hand on the base (scan,
four-state, floorplan, equivalence) and on the revision of commit 5690d0d
(scan and equivalence), as recorded above and in that run record.
