Surviving mutants of the top and their unit tests
==================================================

Sign-off's ``mutants`` check at the top draws 50 mutants over all the RTL and judges them with the top's bench
alone. On a clone of commit c585a19 (``signoff run signoff/calypso_kvc.toml --only mutants -j 4``, 293 s) it
caught 27 of 30 in the first draw and 18 of 20 in control logic, and set one aside by rule. Five survived. Four
of them change an output of their own module but nothing at the block's ports, so only a unit test can catch
them. The README lists "a rotation stage's test enable" among the five. That mutant (SE of
``u_rotate.g_key_gate[6]`` stuck at 1) is now set aside by the rule for clock-gate test pins, and the draw put
compression's ``busy`` in its place.

==  ========================================================================================  =================================================  ============================
#   mutant                                                                                    hidden from the ports by                           caught by
==  ========================================================================================  =================================================  ============================
13  page-end flag of the slot tag, ``proc_beat == 5'd31`` stuck at 1 (``kvc_ingress.v:287``)  the packer, which reads it on beat 31 only         ``make check-unit-ingress``
15  KV clock gate's enable, ``kv_clock_enable`` stuck at 1 (``calypso_kvc.v:99``)             the partition's reset and clamps in OFF            ``make check-unit-kv-clock``
30  compression's ``busy`` stuck at 0 (``kvc_compress.v:129``)                                ``kv_idle``, which also waits for the stage pages  ``make check-unit-compress``
92  egress's ``queue_empty`` stuck at 1 (``kvc_egress.v:87``)                                 the same                                           ``make check-unit-egress``
97  the match of ``if (bus_ack)`` inverted for ``abort`` alone (``kvc_apb_bridge.v:182``)     see below                                          ``make check-unit-control``
==  ========================================================================================  =================================================  ============================

Two of the tests are new. The ingress bench (``tb_ingress``) checks every slot that ingress hands on against
the beats it accepted: data, kind, head and position from beat 0, beat count, the open flag from the
interface's page rules, and the page-end flag on beat 31 of a vector at token 15 only. It also checks that
markers come only between vectors and close only open pages, that no kind has a third stage page, the idle
close at IDLE + 3 cycles, framing pulses, and the stop. The top-level bench (``tb_kv_clock``) counts the
partition's clock edges and requires one in a cycle exactly when STATUS.POWER is not OFF or the registered
``rst_n`` is low, with 16 edges in reset during UP and 4 during DOWN, as the specification's power sequence
gives them. Both pass in the simulator and in Verilator. Mutants 30 and 92 were already caught by the existing
compression and egress benches, which had no make target before.

Mutant 97 moves the bridge's abort pulse from an access still waiting when ``req`` falls to one answered in
that cycle. Paging clears a table access on a dropped request just as on an abort, and after a ``presetn`` cut
``req`` stays low for at least seven ``pclk`` cycles, so the cycle in which the abort keeps a new access from
starting never matters. At the block's ports the mutant cannot be told apart under the interface. The bridge's own
rule is that the ``clk`` side abandons a waiting access without acknowledging it and pulses ``tbl_abort`` to
paging (design review S3), and the control bench checks that rule at the bridge's pins: it fails on the mutant
with ``tbl_req dropped without tbl_abort``.

Planted faults
--------------

``signoff/faults_mutants.toml`` plants all five (patches in ``tests/faults/``). The run of the first four on a
clone of commit d1cf9c1 (``--only faults -j 4``) gave the lines below; the fifth was added once the control
bench passed, and its result is in the release run's record::

    PASS  faults       4 of 4 items passed, 1 s
    mutant_close_flag: the command exited with 2 and printed 'page-end flag'
    mutant_kv_clock: the command exited with 2 and printed 'partition clock running in OFF'
    mutant_egress_queue: the command exited with 2 and printed 'idle high with a page in flight'
    mutant_compress_busy: the command exited with 2 and printed 'busy 0 with'

Unit tests
----------

``make unit-tests`` runs the ten benches one after another. On the same clone with ``build/unit`` empty it
took 1.3 s in all, on an idle machine:

================= ======== =========
test              result   seconds
================= ======== =========
compress          pass     0.2
control           fail     0.0
egress            pass     0.1
ingress           pass     0.0
ingress-packer    pass     0.1
kv-clock          pass     0.1
kv-core-smoke     pass     0.1
low-mark          pass     0.0
paging            pass     0.2
rotate            pass     0.5
================= ======== =========

In that run the control bench failed with ``write to 0x02C without slverr``. It was written before
RELEASE_COUNT took offset 0x02C and still expected that offset to be unmapped. It now writes 0x034, the first
offset after LOW_MARK, and passes (``check-unit-control: PASS``), so ``make unit-tests`` gives ``0 of 10
failed``. The mutants check was not run again,
since no RTL changed.

Clock and data gating of release 1.4
====================================

Release 1.4 clocks every memory through a gate in its wrapper, puts the page table's valid bits in 32 gated
groups, gates the table's row, the free list's word, paging's in-flight slots and descriptor queue, egress's
page queue and the data banks of rotation slots 5 to 8, and holds the phase lookup's and the products' inputs
at zero on other beats than keys (the specification, Power at the workload). We wrote 56 mutants of this logic
by hand, covering every new gate and AND: each enable stuck at 1, stuck at 0 and inverted, the decodes
against the wrong index, the reset terms dropped, ``scan_en`` tied low, and the ANDs stuck open or on the
wrong stage's key flag.

Each mutant was applied to its own copy of the RTL of commits ef9593b and a60b42b. ``tests/run_bench.sh``
built the top-level bench with Verilator and ran the twelve runs that sign-off uses (the ``plusargs`` list of
``design.json``), and ``make unit-tests SIM_THREADS=2`` then ran the eleven unit benches that existed before.
A build took 170 s on average and the runs about 15 s. Two mutants ran side by side, each with two threads.

=================================== ======== ========
judged by                           caught   survived
=================================== ======== ========
the bench's twelve runs             36       20
and the eleven earlier unit tests   37       19
and the seven new unit tests        56       0
=================================== ======== ========

Every mutant that the bench caught also failed an earlier unit test. Mutant 41 (the frame gates stuck at 1)
passed the bench but failed the egress and ``kv_core`` smoke benches. With the gates open, every frame
response rewrites the base of all four queue entries, so a frame that arrives between a page's two write
addresses moves its outlier burst. The egress bench saw that on two pages
(``burst 291 address 052e55a0 len 0, expected 05341da0 len 0``). Mutant 17, the valid groups without
``~rst_n``, failed the paging unit bench and a single run of the top-level bench::

    +test=resets +seed=6         FAIL    0.5 s  [7336083] FAIL entry 209 reads 80000000, VALID expected 0

Survivors
---------

None of the 19 survivors is a true equivalent. Each of them changes the edges of a gated clock, or, for the
three ANDs, the inputs of the phase lookup and the products. Nothing at the block's ports shows them, for
these reasons:

================================ ================= =====================================================================
change                           mutants           why the bench and the earlier unit tests cannot see it
================================ ================= =====================================================================
``scan_en`` tied low             10, 11, 35, 56    the bench and every earlier unit bench hold ``scan_en`` low, so no run
                                                   shifts. In shift the memory or bank would get no clock.
a gate open too often            1, 4, 7, 18, 21,  a memory ignores a cycle with ``ce_in`` low, and its model's unknown
                                 29, 52            read data after such a cycle is never sampled. The row, the word and
                                                   the queue hold by their own load condition. A key's data in slots 5
                                                   to 8 is never read, because the output takes the rotated pair.
``~rst_n`` dropped               28, 32, 40, 45,   see below
                                 55
an AND stuck open                46, 47, 48        the phase and product registers load on key beats only, which is
                                                   their gates' enable, and on a key the AND passes its input. Only the
                                                   logic in front of those registers moves.
================================ ================= =====================================================================

The in-flight slots, the descriptor queue and egress's page queue have no reset value, and their load
conditions are low in reset. Their gates open in reset, as the specification asks of every gate (Test), but
the banks load nothing then, so they are unknown after reset with or without the reset term. The data banks
of slots 5 to 8 do load in reset. By our reading of the RTL, without the term they keep an unknown until a
value passes, and only the rotation's ``out_data`` while ``out_valid`` is low could show it, in four-state
simulation. The new tests hold every enable to the specification as written, so dropping these terms would
need the tests changed with it.

Mutants
-------

The places are lines of the RTL of commit a60b42b.

.. list-table::
   :header-rows: 1
   :widths: 4 22 40 26 28

   * - #
     - place
     - change
     - bench and earlier unit tests
     - new unit tests
   * - 1
     - ``kvc_sram_64x256.v:17``
     - memory gate's enable ``ce_in`` stuck at 1
     - survived
     - ``gating-memory``, ``gating-scan``
   * - 2
     - ``kvc_sram_64x256.v:17``
     - the same stuck at 0
     - bench (12 runs), ``ingress-packer``, ``kv-core-smoke``
     - ``gating-memory``
   * - 3
     - ``kvc_sram_64x256.v:17``
     - the same inverted
     - bench (12 runs), ``ingress-packer``, ``kv-core-smoke``
     - ``gating-memory``, ``gating-scan``
   * - 4
     - ``kvc_sram_128x64.v:17``
     - memory gate's enable ``ce_in`` stuck at 1
     - survived
     - ``gating-memory``, ``gating-scan``
   * - 5
     - ``kvc_sram_128x64.v:17``
     - the same stuck at 0
     - bench (12 runs), ``ingress-packer``, ``kv-core-smoke``
     - ``gating-memory``
   * - 6
     - ``kvc_sram_128x64.v:17``
     - the same inverted
     - bench (12 runs), ``ingress-packer``, ``kv-core-smoke``
     - ``gating-memory``, ``gating-scan``
   * - 7
     - ``kvc_sram_256x32.v:17``
     - memory gate's enable ``ce_in`` stuck at 1
     - survived
     - ``gating-memory``, ``gating-scan``
   * - 8
     - ``kvc_sram_256x32.v:17``
     - the same stuck at 0
     - bench (12 runs), ``paging``
     - ``gating-free-list``, ``gating-memory``, ``gating-page-table``, ``gating-paging``
   * - 9
     - ``kvc_sram_256x32.v:17``
     - the same inverted
     - bench (12 runs), ``paging``
     - ``gating-free-list``, ``gating-memory``, ``gating-page-table``, ``gating-paging``, ``gating-scan``
   * - 10
     - ``kvc_sram_64x256.v:18``
     - memory gate's ``scan_en`` tied low
     - survived
     - ``gating-memory``, ``gating-scan``
   * - 11
     - ``kvc_sram_256x32.v:18``
     - memory gate's ``scan_en`` tied low
     - survived
     - ``gating-memory``, ``gating-scan``
   * - 12
     - ``kvc_page_table.v:82``
     - valid group gates' enable stuck at 1
     - bench (12 runs), ``paging``
     - ``gating-page-table``, ``gating-scan``
   * - 13
     - ``kvc_page_table.v:82``
     - the same stuck at 0
     - bench (11 runs, not ``low_mark +seed=13``), ``paging``
     - ``gating-page-table``
   * - 14
     - ``kvc_page_table.v:82``
     - the same inverted
     - bench (12 runs), ``paging``
     - ``gating-page-table``, ``gating-scan``
   * - 15
     - ``kvc_page_table.v:82``
     - group decode on ``index[4:0]`` instead of ``index[9:5]``
     - bench (12 runs), ``paging``
     - ``gating-page-table``
   * - 16
     - ``kvc_page_table.v:82``
     - group decode against ``v + 1``
     - bench (11 runs, not ``low_mark +seed=13``), ``paging``
     - ``gating-page-table``
   * - 17
     - ``kvc_page_table.v:82``
     - ``~rst_n`` dropped from the group enable
     - bench (``resets +seed=6``), ``paging``
     - ``gating-page-table``
   * - 18
     - ``kvc_page_table.v:55``
     - row gate's enable ``capture`` stuck at 1
     - survived
     - ``gating-page-table``, ``gating-scan``
   * - 19
     - ``kvc_page_table.v:55``
     - the same stuck at 0
     - bench (11 runs, not ``low_mark +seed=13``), ``paging``
     - ``gating-page-table``, ``gating-paging``
   * - 20
     - ``kvc_page_table.v:55``
     - the same inverted
     - bench (11 runs, not ``low_mark +seed=13``), ``paging``
     - ``gating-page-table``, ``gating-paging``, ``gating-scan``
   * - 21
     - ``kvc_free_list.v:48``
     - word gate's enable ``capture`` stuck at 1
     - survived
     - ``gating-free-list``, ``gating-scan``
   * - 22
     - ``kvc_free_list.v:48``
     - the same stuck at 0
     - bench (12 runs), ``paging``
     - ``gating-free-list``, ``gating-paging``
   * - 23
     - ``kvc_free_list.v:48``
     - the same inverted
     - bench (12 runs), ``paging``
     - ``gating-free-list``, ``gating-paging``, ``gating-scan``
   * - 24
     - ``kvc_paging.v:380``
     - in-flight slot gates' enable stuck at 1
     - bench (10 runs, not ``numerics +seed=8``, ``low_mark +seed=13``), ``paging``
     - ``gating-paging``, ``gating-scan``
   * - 25
     - ``kvc_paging.v:380``
     - the same stuck at 0
     - bench (12 runs), ``paging``
     - ``gating-paging``
   * - 26
     - ``kvc_paging.v:380``
     - the same inverted
     - bench (12 runs), ``paging``
     - ``gating-paging``, ``gating-scan``
   * - 27
     - ``kvc_paging.v:380``
     - slot decode on ``flight_head`` instead of ``flight_tail``
     - bench (10 runs, not ``numerics +seed=8``, ``low_mark +seed=13``), ``paging``
     - ``gating-paging``
   * - 28
     - ``kvc_paging.v:380``
     - ``~rst_n`` dropped from the slot enable
     - survived
     - ``gating-paging``
   * - 29
     - ``kvc_paging.v:439``
     - descriptor queue gate's enable stuck at 1
     - survived
     - ``gating-paging``, ``gating-scan``
   * - 30
     - ``kvc_paging.v:439``
     - the same stuck at 0
     - bench (12 runs), ``paging``
     - ``gating-paging``
   * - 31
     - ``kvc_paging.v:439``
     - the same inverted
     - bench (12 runs), ``paging``
     - ``gating-paging``, ``gating-scan``
   * - 32
     - ``kvc_paging.v:439``
     - ``~rst_n`` dropped from the queue enable
     - survived
     - ``gating-paging``
   * - 33
     - ``kvc_paging.v:439``
     - ``completion_take`` dropped from the queue enable
     - bench (12 runs), ``paging``
     - ``gating-paging``
   * - 34
     - ``kvc_paging.v:439``
     - ``desc_valid_q`` dropped from the queue enable
     - bench (``axi_random +seed=4``, ``power +seed=5``, ``power +seed=11``), ``paging``
     - ``gating-paging``
   * - 35
     - ``calypso_kvc.v:291``
     - paging's ``scan_en`` tied low at the top
     - survived
     - ``gating-scan``
   * - 36
     - ``kvc_egress.v:98``
     - close gates' enable stuck at 1
     - bench (8 runs, not ``workload +seed=1``, ``resets +seed=6``, ``numerics +seed=8``, ``low_mark +seed=13``), ``egress``, ``kv-core-smoke``
     - ``gating-egress``, ``gating-scan``
   * - 37
     - ``kvc_egress.v:98``
     - the same stuck at 0
     - bench (12 runs), ``egress``, ``kv-core-smoke``
     - ``gating-egress``
   * - 38
     - ``kvc_egress.v:98``
     - the same inverted
     - bench (12 runs), ``egress``, ``kv-core-smoke``
     - ``gating-egress``, ``gating-scan``
   * - 39
     - ``kvc_egress.v:98``
     - close decode on ``data_ptr`` instead of ``close_ptr``
     - bench (10 runs, not ``numerics +seed=8``, ``low_mark +seed=13``), ``egress``, ``kv-core-smoke``
     - ``gating-egress``
   * - 40
     - ``kvc_egress.v:98``
     - ``~rst_n`` dropped from the close enable
     - survived
     - ``gating-egress``
   * - 41
     - ``kvc_egress.v:105``
     - frame gates' enable stuck at 1
     - ``egress``, ``kv-core-smoke``
     - ``gating-egress``, ``gating-scan``
   * - 42
     - ``kvc_egress.v:105``
     - the same stuck at 0
     - bench (12 runs), ``egress``, ``kv-core-smoke``
     - ``gating-egress``
   * - 43
     - ``kvc_egress.v:105``
     - the same inverted
     - bench (12 runs), ``egress``, ``kv-core-smoke``
     - ``gating-egress``, ``gating-scan``
   * - 44
     - ``kvc_egress.v:105``
     - frame decode on ``close_ptr`` instead of ``frame_ptr``
     - bench (12 runs), ``egress``, ``kv-core-smoke``
     - ``gating-egress``
   * - 45
     - ``kvc_egress.v:105``
     - ``~rst_n`` dropped from the frame enable
     - survived
     - ``gating-egress``
   * - 46
     - ``kvc_rotate.v:126``
     - phase position's AND on ``in_key`` stuck open
     - survived
     - ``gating-rotate``
   * - 47
     - ``kvc_rotate.v:127``
     - phase pair's AND on ``in_key`` stuck open
     - survived
     - ``gating-rotate``
   * - 48
     - ``kvc_rotate.v:128``
     - product operands' AND on ``key_q[4]`` stuck open
     - survived
     - ``gating-rotate``
   * - 49
     - ``kvc_rotate.v:126``
     - phase position's AND on ``key_q[1]``
     - bench (12 runs), ``rotate``
     - ``gating-rotate``
   * - 50
     - ``kvc_rotate.v:128``
     - product operands' AND on ``key_q[5]``
     - bench (12 runs), ``rotate``
     - ``gating-rotate``
   * - 51
     - ``kvc_rotate.v:128``
     - product operands' AND on ``key_q[3]``
     - bench (12 runs), ``rotate``
     - ``gating-rotate``
   * - 52
     - ``kvc_rotate.v:66``
     - ``pass_load`` without ``~key_q``, so slots 5 to 8 load on keys
     - survived
     - ``gating-rotate``
   * - 53
     - ``kvc_rotate.v:66``
     - ``pass_load`` stuck at 0
     - bench (11 runs, not ``low_mark +seed=13``), ``kv-core-smoke``, ``rotate``
     - ``gating-rotate``
   * - 54
     - ``kvc_rotate.v:66``
     - ``pass_load`` inverted
     - bench (11 runs, not ``low_mark +seed=13``), ``kv-core-smoke``, ``rotate``
     - ``gating-rotate``, ``gating-scan``
   * - 55
     - ``kvc_rotate.v:90``
     - ``~rst_n`` dropped from the slot 5 to 8 enables
     - survived
     - ``gating-rotate``
   * - 56
     - ``kvc_rotate.v:91``
     - ``scan_en`` of the slot 5 to 8 gates tied low
     - survived
     - ``gating-rotate``, ``gating-scan``

Unit tests added
----------------

Each new bench counts the rising edges of the gated clocks it watches and compares them, cycle by cycle, with
the enable that the specification gives, formed from the unit's pins and a model of its pointers or stages. Each
also has a stretch of scan shift, in which every gate must give one edge a cycle, and checks the unit's data,
so that a gate that opens at the right time but loads the wrong thing fails as well.

.. list-table::
   :header-rows: 1
   :widths: 16 20 54 10

   * - test
     - top
     - checks
     - mutants caught
   * - ``gating-memory``
     - ``tb_gating_memory``
     - the three wrappers side by side: edges at each macro's own clock pin against ``ce_in`` and ``scan_en`` over idle, sparse, dense and shift stretches, and read data against a model
     - 11
   * - ``gating-page-table``
     - ``tb_gating_page_table``
     - each group's clock against a write into that group, ``rst_n`` and ``scan_en``, the row clock against ``read_en`` a cycle before, valid bits and rows against a model, and all 1,024 bits set, then cleared by a single cycle of ``rst_n``
     - 11
   * - ``gating-free-list``
     - ``tb_gating_free_list``
     - the word clock against ``read_en`` a cycle before, and 3,000 pops and releases against a model ring, across the wrap, with ``count``, ``empty`` and ``full``
     - 5
   * - ``gating-paging``
     - ``tb_gating_paging``
     - each slot's clock against ``pg_req_ready`` and the slot after the last one filled, the queue clock against ``desc_valid``, ``pg_cpl_ready``, ``rst_n`` and ``scan_en``, and every descriptor against the lookups, frames and completions, with ``desc_ready`` stalling in stretches and ``rst_n`` with pages in flight
     - 17
   * - ``gating-egress``
     - ``tb_gating_egress``
     - each entry's close and frame clocks against ``close_valid`` and ``pg_rsp_valid`` at its pointer, ``rst_n`` and ``scan_en``, and the lookup fields and both burst addresses of about 800 pages
     - 10
   * - ``gating-rotate``
     - ``tb_gating_rotate``
     - the phase lookup's ``pos`` and ``pair`` equal to the key's and zero on every other beat, bubbles with a key's tag bits included, the product operands equal to the key's data at stage 4 and zero otherwise, the clocks of slots 5 to 8 against valid beats that are not keys, ``rst_n`` and ``scan_en``, and values and markers unchanged after 9 cycles
     - 11
   * - ``gating-scan``
     - ``tb_gating_scan``
     - the block with the partition powered up: all 63 gates of the release at both levels, still while it idles and one edge a cycle in shift
     - 25

Each test's pass line is ``PASS`` and its top, such as ``PASS tb_gating_memory``. On the copy of the
unmutated tree every new test passes in the simulator, and ``make unit-tests SIM_THREADS=2`` gave
``unit-tests: 0 of 18 failed`` in 2.2 s. All seven also pass in Verilator (``--binary --timing``, run with
``+verilator+rand+reset+2``). There the rotation bench failed at first, because its reset with beats in flight
let one beat through in the last cycle of reset that it had not queued. Its reset cycles now carry no beats.
The first errors on some of the survivors, by mutant::

    4   gating-memory      ERROR at cycle 1: outlier list memory: 1 clock edges with ce_in 0, scan_en 0
    18  gating-page-table  ERROR at cycle 4: row clock: 1 edges with read_en 0 a cycle before, scan_en 0
    32  gating-paging      ERROR at cycle 3: queue clock: 0 edges, expected 1 (desc_valid 0, rst_n 0, scan_en 0)
    35  gating-scan        ERROR at cycle 567: paging in-flight slot 0 clock: 0 edges with scan_en 1
    40  gating-egress      ERROR at cycle 3: entry 0 close clock: 0 edges, expected 1
    48  gating-rotate      ERROR at cycle 13: lane 0 product operands 7399b424 on another beat at stage 4
    52  gating-rotate      ERROR at cycle 12: slot 5 data clock: 1 edges, expected 0

Not run: sign-off's ``mutants`` check, which draws its own mutants from all the RTL, gate-level simulation of
the new gates, and the power check. No planted fault was added for these mutants. Each new bench ran with the
simulator's default seed only. The ``scan_en`` mutants are seen at the gates' test pins in RTL shift, and no
scan chain was simulated.
