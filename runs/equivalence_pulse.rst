kv_core placement equivalence with the pulse rule
=================================================

``make equivalence`` proves kv_core's synthesized netlist against its placed one register by register, with
``scan_en`` held low and the scan outputs left out. The checker also has a pulse rule, which refuses a
candidate whose clocks, resets, ports or register inputs may glitch where the golden's cannot. That proof has
run with the rule off, since with it on the checker stopped undecided with a control hazard. We looked for the
cone it stops at and tried the checker's stricter settings on it, on kv_core's current synthesis and placement
(RTL of commit 2416a5c), with 3 threads.

Where the checker stops
-----------------------

The checker stops at the data pin of ``u_compress.u_buffer.g_slot[0].data[0]``, bit 0 of slot 0 of the
compress stage's buffer, clocked through the slot's clock gate ``u_compress.u_buffer.g_slot[0].u_gate.u_icg``.
In the synthesized netlist the flop's D is a lone inverter (``_29007_``) of ``u_stats.slot_data[0]``, which
cannot glitch. The scan swap makes it a scan flop that chooses between D and SI (its chain neighbour
``g_slot[1].data[5]``) under SE (``net1597``, the buffered ``scan_en``). The checker judges that mux by its
structure and does not use the held ``scan_en`` there, so it takes the flop's data for one that may pulse where
the golden's cannot.

It is not the repaired enable cone. Placement rebuffered the ``rst_n`` leg of the gate's enable ``_07520_``
(``AO21`` ``_24148_``, the slot's select from the write pointer, or reset) through ``rebuffer714``,
``rebuffer1966``, ``rebuffer1023`` and ``rebuffer720``, and the gate's SE through ``rebuffer755``,
``rebuffer759`` and ``rebuffer1916``. Driving these and the flop's SE as in the synthesized netlist left the
verdict unchanged. The reverse test settles it. In a copy of the synthesized netlist with this one flop made a
scan flop and SI from its chain neighbour, the checker stops at the same pin, and still does with SE tied low.
With SI on the flop's own D it passes. A flop clocked straight from ``clk`` (``u_egress.row_sel``) behaves the
same way, so the clock gate plays no part.

Settings tried
--------------

A passing proof compares 13,469 points.

=================================================================== ===================================
proof of synthesis against placement                                verdict
=================================================================== ===================================
pulse rule on                                                       undecided at ``g_slot[0].data[0]``
pulse rule on, plain controls                                       undecided, same pin
pulse rule on, plain controls, ports left to the timer              undecided, same pin
pulse rule on, plain controls, clock gates read as enables          undecided, same pin
pulse rule on, plain controls, every scan input on its flop's D     equivalent, 2.3 s
=================================================================== ===================================

Plain controls means that every clock comes from ``clk`` through buffers, inverters and clock gates alone, and
every clear from one input or synchronizer, in both netlists. No setting proves the placed netlist as it
stands, so the proof with the rule off stays. ``make equivalence`` now adds a third proof, the last row, on a
copy of the placed netlist in which all 5,850 scan flops take SI from their own D. With ``scan_en`` low a scan
mux passes D alone, so the copy differs from the layout only on paths that the proofs hold off. The three
proofs took 23 s in all on 3 threads, of which the new one took 3 s.

Bad inputs
----------

We built two bad placements by hand from the placed database and ran both placement proofs through
``make equivalence`` on them. In the first, the clock of ``g_slot[0].data[10]`` passes through
AND2(gated clock, OR2(q, !q)), with q from ``u_stats.slot_valid``. In the second, ``kv_idle`` is driven by
AO22(x, q, x, !q), where x is its old driver. Both are equal in function and both can glitch.

=================================== ================= ===========================================
bad placement                       pulse rule off    new proof
=================================== ================= ===========================================
clock through cancelling logic      equivalent        refused, the clock is not plain
``kv_idle`` through AO22            equivalent        undecided, ``kv_idle`` may pulse
=================================== ================= ===========================================

The checker's own lines from these runs are kept in ``tools/logs/equivalence_pulse.log``.

What is still unchecked
-----------------------

- Glitches on the scan inputs are not judged, and no proof covers shift mode, since ``scan_en`` is held low.
- The rule leaves a clock gate's enable to timing. A hand-made enable of the form (e & q) | (e & !q) passed
  with the rule on.
- The checker calls its pulse rule a best-effort guard and no clock-crossing sign-off.
