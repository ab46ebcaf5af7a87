ECO: free-list low mark
=======================

Release 1.1 adds LOW_MARK and STATUS.FREE_LOW (interface, Free-list low mark) as an ECO on the top's routed
database of release 1.0. The RTL, bench, model and unit-test change is ``eco/low_mark.patch``. make applies it to a
copy of the tree in ``build/eco/tree`` and synthesizes the patched top there with the script and settings of
1.0. That netlist has the 12 new registers (``u_regs.low_mark_q[10:0]`` and ``u_regs.free_low_q``) and is the
ECO's equivalence reference.

The patch changes the next state of 12 registers of release 1.0: ``u_apb.rsp_rdata[10:0]``, which take the new
read word, and ``u_apb.rsp_err``, which takes the new address decode. ``scripts/eco_cones.py`` writes the gates
behind these and the new registers' data inputs from the patched netlist, back to registers, ports and macros.
That is 230 gates reading 132 nets of release 1.0. ``flow/calypso_kvc/eco_low_mark.tcl`` then does the following
on the routed database:

- It builds the cones and connects each changed register to its new data input.
- It removes the gates that are left without a load (88 of the 252 in the old cones).
- It places the new cells at the mean of the cells they connect to, with every cell of 1.0 locked during
  legalization.
- It hangs the new flops on the clock leaf and scan enable of the nearest register of ``u_regs``
  (``clknet_leaf_49_clk``), and inserts them into the ``clk`` chain 35 where a link passes nearest.
- It routes the touched nets again incrementally, fills and writes the database.

It takes about 40 seconds on 8 threads. The picture shows the top after the ECO, with the new gates and
registers in red and the taps (below) in blue. kv_core is the block at the north west and the memories stand in
the column at the east.

.. image:: calypso_kvc_low_mark.png

Cause and fix
-------------

The first ECO wired the new gates straight onto the 1.0 nets they read. Sign-off of the top passed, but flat
timing of both levels failed kv_core's port budgets at 11 input pins. The bias bits reached kv_core up to 36 ps
later than the budget. The register behind ``cfg_key_bias[3]`` is an SDFHx1 whose output had one load. A new
read-mux gate 20 um away raised that net from 0.6 to 3.7 fF and the clock-to-output delay from 71.5 to 101.4 ps.

We now tap every 1.0 net through a BUFx2 that is placed at the net's driver, so that the old path sees a stub and
one small load. That left 3 pins beyond their budgets. The tap still adds about half a fF to a weak flop's
output, so ``key_bias_q[3]`` went from 71.5 to 78.2 ps. Each tapped RVT register was therefore made LVT on the
same footprint, which gives back about 20 ps at SS and 7 ps at FF. The hold from those registers stayed above
20 ps at FF.

``cfg_value_bias[4]`` was then 0.3 ps beyond its budget of 196 ps. Its register is not tapped, but it sits on the
clock leaf that took the 12 new flops. It was already within 0.4 ps of the budget in release 1.0's flat run, so
``value_bias_q[3]`` and ``value_bias_q[4]`` became LVT as well.

Flat timing, func at SS, from the sign-off command's extraction of each ECO (the last one's ECO sign-off is the
run below):

=============================== ================== ============= ============ ============
ECO                             kv_core pins       worst pin     top setup    top hold
                                beyond budget      over (ps)     (ps)         FF (ps)
=============================== ================== ============= ============ ============
release 1.0                     0                  --            +42.7        +7.5
direct wiring                   11                 +35.7         +42.4        +6.5
taps at the drivers             3                  +8.8          +42.3        +7.0
tapped registers LVT            1                  +0.3          +42.4        +7.4
two bias registers LVT as well  0                  --            +42.5        +7.2
=============================== ================== ============= ============ ============

Before and after
----------------

Release 1.0 against the ECO, from the sign-off of the top in the release runs of each (IR drop at the workload,
slack over every mode and corner):

============================== ================= =================
figure                         release 1.0       release 1.1
============================== ================= =================
placed cells                   19,508            19,794
cells added / removed          --                374 / 88
cells resized (RVT to LVT)     --                102
nets rerouted                  --                842
worst setup                    +42.7 ps          +42.5 ps
worst hold (FF)                +7.5 ps           +7.2 ps
flat setup / hold              +24.3 / +7.5 ps   +24.3 / +7.2 ps
IR drop VDD                    1.069%            1.069%
IR drop VDD_KV                 0.813%            0.813%
IR drop VSS                    0.880%            0.881%
power at the workload          88.0 mW           88.0 mW
DRC violations, LVS            0, pass           0, pass
longest scan chain             454               466
============================== ================= =================

The worst hold of the top stays on a scan path of 1.0, ``u_paging.pg_rsp_page[0]`` to the scan input of
``u_regs.pt_index_q[2]``. Its capture flop sits on the clock leaf that took the 12 new flops. The 45 endpoints
at the changed and new registers have +84.2 ps of setup at SS and +33.7 ps of hold at FF in flat timing. In 1.0
the 33 endpoints that existed then had +114.5 ps and +26.8 ps. IR drop on VSS rose from 6.16 to 6.17 mV, and the
other rails did not move, since the 374 cells draw little current and none lies at a worst point.

Sign-off of the ECO::

    SIGNOFF PASS calypso_kvc_1_1: 32 passed; not applicable: antenna, faults
    figures: bench_vector_cycles=32 synth_cells=11534 die_area_um2=28284 core_area_um2=27556 cell_area_um2=2456.7 wire_length_um=1.9962e+05 power_mw=88.008 period_ns=0.909 setup_slack_ns=0.04251 hold_slack_ns=0.007249 timed_endpoints=20696 exceptions=12 excepted_endpoints=1192 max_delays_ns=0.909
    frozen   placement  0 changes (frozen.except allows 88 changes); pins, pin_order, outline: 0 changes
    frozen   figures    cells_added=374 cells_removed=88 cells_resized=102 cells_moved=0 nets_rerouted=842
    goals    cells_moved 0 (at most 0); cells_added 374 (at most 374); cells_removed 88 (at most 252)
    equiv    6 of 6 items passed, against the patched synthesis, with scan_en = 0

The frozen table (``signoff/calypso_kvc_1_1.frozen.toml``) is written by the ECO and held to the build by the
``rebuilt`` check, so a change in what the ECO removes shows up as a failure there.

Not checked: a hand-picked list names the changed registers, and the equivalence check against the patched
synthesis proves that the list is complete. The cones are copied whole, so the ECO adds gates that 1.0 already
has, such as the address decode, where a tool that reuses equal logic would add fewer.
