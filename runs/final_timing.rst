Final timing
============

The final stage timed the routed block on the layout tool's own extraction,
with the maximum RC rules at both the slow and the fast corner and both
corners in one session. On layout ``route-9`` it read a setup slack of
0.224 ns in mode ``func`` at the slow corner, where the sign-off read 0.328 ns.
On the revision's layout of run ``eco-1`` it read 0.06 ns against the
sign-off's 0.250 ns, and the revision's repair on extracted wires had read
0.107 ns just before the fillers went in.

Cause
-----

The difference lies in the parasitics alone. The final stage's session, given
the sign-off's SPEF of the slow corner in place of its own, read the
worst path of ``route-9`` (``u_fwd.g_group[1].g_lane[3]``, ``resolve_sum_q``
to ``cell_state[6]``) at 0.3946 ns against the sign-off's 0.3952 ns. With its
own SPEF the same path read 0.2241 ns: its data path came out 0.17 ns longer
and its capture clock 0.08 ns earlier.

.. code-block:: text

   final stage, own extraction     14.6424 data arrival   14.8665 data required   0.2241 slack
   final stage, sign-off's SPEF    14.5688 data arrival   14.9634 data required   0.3946 slack
   sign-off                        14.5673 data arrival   14.9626 data required   0.3952 slack

The sign-off extracts each corner with OpenROAD's extractor and the kit's
rules for that corner. Run on the final DEF with the maximum rules, the same
extractor in the flow wrote a SPEF whose values equal the sign-off's; only the
order of some coupling lines differs.

The revision's 0.05 ns between its repair and its final stage has a second
cause. On the revision's routed database the layout tool's extraction read
0.11 ns without the fillers and 0.06 ns with them, whether exact or not, and
whether the timer took it directly or through a SPEF. That extraction counts
the metal inside the filler and decap cells next to the wires, which the
open extractor leaves out, and the repair runs before the fillers are placed.

Fix
---

The final stage now only writes the database, DEF and netlist. Each corner is
extracted by the open extractor (``flow/extract.tcl``) with the kit's maximum,
nominal and minimum rules for the slow, typical and fast corner, and each
corner and mode is timed in a session of its own (``flow/final_timing.tcl``),
as the sign-off times them. The flow gate reads those six sessions, and the
hand-off views take the same SPEF. The revision's repair aims 0.02 ns above
zero for setup, as for hold, since its own extraction reads about 0.15 ns less
setup slack than the final timing.

.. list-table::
   :header-rows: 1

   * - figure, layout ``route-9``
     - sign-off ``signoff-4``
     - final stage before
     - final timing after
   * - setup, ``func`` ss
     - 0.3283
     - 0.22
     - 0.3279
   * - setup, ``shift`` ss
     - 0.4244
     - not given
     - 0.4240
   * - setup, ``func`` tt
     - 2.3791
     - not timed
     - 2.3798
   * - setup, ``func`` ff
     - 3.1965
     - not given
     - 3.1920
   * - hold, ``func`` ss
     - 0.2391
     - not given
     - 0.2392
   * - hold, ``func`` tt
     - 0.1213
     - not timed
     - 0.1213
   * - hold, ``func`` ff
     - 0.0924
     - not given
     - 0.0924
   * - hold, ``shift`` ff
     - 0.0920
     - 0.09
     - 0.0920

Every figure agrees within 1 ps but setup in mode ``func`` at the fast
corner, 4.5 ps below the sign-off on an output port path, whose budget counts
from the reference pin that the constraints pick at read time. That
difference was not traced.

With the new margin the revision's script adds 252 cells and moves 13
(267 and 14 before). Its final timing reads setup +0.2316 ns (``func`` ss,
``u_axis_in.beat_index[1]`` to ``u_rev_addr.run_write`` in the hub) and hold
+0.0452 ns (``func`` ff, port ``s_axis_tlast`` to
``u_chunk_seq.last_sampled`` in the hub). The hold figure fell from 0.092 ns,
because the repair times hold on the maximum RC rules at the fast corner,
where the sign-off uses the minimum ones. The closing whole run judges this
layout.
