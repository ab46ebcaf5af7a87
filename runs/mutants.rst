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
