Calypso-KVC
===========

Calypso-KVC is the key/value cache compression and paging unit of an on-device NPU. It takes key and value head vectors from the vector unit, four BF16 elements a cycle, rotates the keys by their position, keeps the two largest elements of every 32-element group as BF16 outliers and packs the rest as signed 4-bit residues against an FP8 scale. Pages of 16 tokens go to memory over a 256-bit AXI4 write master, and a descriptor tells software what landed where. The block also carries the 512-bit activation bus from the matrix engine to the vector unit, two register stages deep. The datapath is a hardened partition, `kv_core`, on the switched supply VDD_KV; the top level, `calypso_kvc`, is always on.

The target is ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, and from release 1.5 the same layout is signed off at 1.2 GHz (833 ps) as well. Release 1.6 is signed off: a whole release run from a clean checkout of commit 048ddc4 gave SIGNOFF PASS at all four configurations (`runs/release_1_6.rst`).

![calypso_kvc after routing, with kv_core as a block at the north west and the memory column at the east](runs/calypso_kvc_route.png)

Release 1.6
-----------

Release 1.6 repairs the input rate and the idle close of release 1.5's RTL and lays out both levels again. Decode at full rate with one kind's one-token pages back to back took 48.6 cycles a vector against the requirement's 32, and a kind's 16-token page followed by one-token pages of its other heads later took 34.2, because a page held a stage page slot of its kind until egress had written it, and egress drains pages in close order. Each kind's two stage pages now hold its ring of 32 token places, as its outlier list does, so a page needs no slot, and pages are counted over both kinds only until egress starts their outlier burst (specification, Units and Memories). A pause inside a vector could close its page by the idle timer, and so could a wait at ingress for a ring place; the timer now restarts with every beat of its kind and is held while a vector of its kind waits at its first beat. `runs/decode_rate.rst` and `runs/ring_places.rst` have the faults, their causes, the layouts and the sign-off, and the design review's section Decode throughput repair the review. The RTL freeze moves to commit e095426, which brought in the change, with two comments mended in commit 3bda72c (synthesis gives the same netlist). No script or patch of an earlier ECO or metal change is left in the tree; releases 1.1 and 1.3 are rebuilt from their own commits (below).

Release 1.6 is commit 048ddc4. A whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it, with `build/` empty, built both levels to GDS and gave SIGNOFF PASS with the release bars at `kv_core`, `kv_core_1g2`, `calypso_kvc` and `calypso_kvc_1g2`, the records and the planted faults among them; every check of ours passed, the LEF equalled release 1.1's, and it wrote the 1.6 hand-off set (`runs/release_1_6.rst`, about 3,900 s). Its GDS and figures equal those of the work tree's run of commit 0ddba8e with `--record` (`runs/ring_places.rst`), from which the figures below are taken.

| target | specification | release 1.6 (1.5) | run |
|---|---|---|---|
| throughput | at most 32 cycles a vector in every order of kinds, heads and page lengths | 32.000 in the prefill workload, in decode with the keys of every head before the values, and in each kind's 16-token page followed by one-token pages of its other heads, at seeds 2 and 9 (48.625 and 34.174 on the earlier RTL); 32.000 in kv_core's rate test over these orders and six random ones. A page closed by the idle timer or a flush while vectors stream costs one cycle at the port | bench `workload` and `decode` (`FIGURE vector_cycles`, goal `bench_max_vector_cycles`); `make check-unit-kv-core-rate` |
| idle close | a page closes only after IDLE + 2 cycles without a beat of its kind at the port, a flush or power-down | a pause inside a vector and a vector waiting at ingress for a ring place or a page never close its page | `make check-unit-ingress-idle`, `make check-unit-ingress-ring-wait` (37 errors on the earlier RTL) |
| setup and hold at 1.2 GHz | setup 10 ps at SS, hold 5 ps at FF, each level and flat, every mode | kv_core +12.7 and +7.2 ps; top +34.5 and +8.6 ps; flat +29.1 and +7.1 ps, 0 ports beyond kv_core's budgets | sign-off `slack`, `goals`; `make check-flat-1g2` |
| setup and hold at 1.1 GHz | as release 1.5 | kv_core +51.7 and +7.2 ps; top +71.6 and +8.6 ps; flat +68.1 and +7.1 ps, 0 ports beyond | sign-off; `make check-flat` |
| power at 1.2 GHz | kv_core at most 40.0 mW, logic 10.2; top at most 70.0 mW, logic 10.9 | kv_core 33.69 mW, logic 9.94 (9.68); top 57.75 mW, logic 9.82 (9.80) | sign-off `power`, `goals` |
| power at 1.1 GHz | kv_core at most 40.0 mW, logic 9.3; top at most 70.0 mW, logic 10.0 | kv_core 30.97 mW, logic 9.294 (9.06); top 52.99 mW, logic 9.00 (8.98) | sign-off `power`, `goals` |
| kv_core's port budgets | derived at each grade from a flat run of the final layouts | derived at both grades from the flat run of commit e095426's layouts; 0 ports beyond at SS and FF in every mode at both grades on the sign-off runs | `scripts/derive_budgets.py`, `make check-flat`, `make check-flat-1g2` |
| static IR drop | kv_core 0.5%, top 1.9% per rail | worst rail at 1.2 GHz: kv_core 0.25%, top 0.88%; at 1.1 GHz: kv_core 0.23%, top 0.80% | sign-off `ir` |
| hold cells | 2,500 | 1,212 in both levels (1,299) | `make hold-classes` |
| Vt mix | SLVT within 25% | SLVT 1.2% of 43,728 instances (4.0%) | `make check-slvt` |
| spares | a wholly idle cluster within 25 um of every register | kv_core 29 clusters, worst register 21.8 um; top 21, worst 19.8 um | `make check-spares` |
| scan, reset, power-down, gating, unit tests | as release 1.5 | 39 chains, longest 456 (kv_core 31 of 191 and one of 189); xprop pass; power-down seeds 5, 11, 17 pass; 12 gated memories clocked only on an access, 135 gates; 0 of 21 unit tests failed | `make signoff` steps |
| cells | kv_core at most 44,000 | kv_core synthesizes to 23,229 cells (22,415), 6,110 registers (5,850 in release 1.2) | sign-off `size` |
| outline, pins | as release 1.1 | die 28,284 um2; LEF equal to release 1.1's | sign-off `goals`, `make check-lef-1.1` |
| DRC | clean | 0 violations at all four configurations, one draw each; no further draws | sign-off `drc` |

What changes for integration: the GDS (new layouts of both levels), both netlists, the SPEF, the Liberty models, the resolved SDC files and the UPF's net names, and the behaviour at the ports: every order of pages runs at full rate, and a page no longer closes on a pause inside a vector or a wait at ingress. What does not: the pins, the pin order and the outline, the UPF's power intent, the bump plan, the register map and the latency (the pass-through's two stages).

Open in release 1.6: nothing of the specification; `signoff/pending` is empty.

Known weaknesses of release 1.6:
- No DRC draws beyond sign-off's own were made.
- kv_core's logic power at 1.1 GHz meets its goal by 6 uW (9.294 against 9.3 mW); no power recovery was run.
- The records were written by the work tree's run with `--record` and compared only in the release run, which built the same GDS.
- A vector of the other kind held at the port behind a vector that waits at ingress does not hold its kind's idle timer, since none of its beats has been taken (specification, Details of operation).
- kv_core's layout still stands on release 1.4's 1.2 GHz layout budgets plus 20 ps.
- The top aims kv_core's clock gate 5 ps before the registers' mean to make up for the aim's late landing (`flow/cts.tcl`); the move itself still does not see the wire to the gate.
- Release 1.5's weaknesses on hold margin and on budgets that follow the top's layout stand.

Release 1.5
-----------

Release 1.5 adds a 1.2 GHz speed grade: the same silicon, screened faster, with one layout, one GDS and one netlist a level signed off at 1.1 GHz (909 ps) as released and at 1.2 GHz (833 ps), both at SS, 0.63 V, 100 C. The specification's section Speed grades gives the grade's limits, where the time went and the fixes in their order; `runs/timing_1g2_before.rst` is the timing of release 1.4's layouts at 833 ps (flat -49.2 ps, at the rotation lanes and paging), and `runs/closure_1_5.rst` the closure of the new layouts. The constraints take the grade from `GRADE` (`constraints/grade.tcl`), and the sign-off configurations `kv_core_1g2` and `calypso_kvc_1g2` judge the same build as `kv_core` and `calypso_kvc` with the 1.2 GHz limits, the bench at 833 ps and kv_core's budgets of that grade.

No RTL changed, and the RTL freeze stays at commit da3f12a. What moved the timing was synthesis and layout against the 1.2 GHz constraints: synthesis maps each stage to the clock it is given, and release 1.4's stages had been mapped for 909 ps. The plan's RTL fixes (operand bank and split stages in the rotation lanes, a registered page-table write, stage-page enables from registered state) were each built on a copy of the tree, tested and measured at synthesis level, and left out, since the layouts met both grades without them and each costs 109 to 1,180 flops (specification, Speed grades; the design review's section Speed grades). The clock plan changed: the top aims kv_core's clock by the mean arrival at kv_core's registers instead of its view's latest clock pin, kv_core 5 ps after the top's mean, and the pass-through's first stage 20 ps before it, so that the stage stays within the 41.65 ps window at 833 ps.

Release 1.5 is commit eef8523 with the configuration fix of commit f3c2fcf. A whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of eef8523, with `build/` empty, built both levels to GDS and gave SIGNOFF PASS with the release bars and the goals at `kv_core` (28 checks), `kv_core_1g2` (28) and `calypso_kvc_1g2` (31, the record among them); every check of ours passed on the final netlists, flat timing passed at both grades in every mode with 0 ports beyond `kv_core`'s budgets of either grade, the LEF equalled release 1.1's, and it wrote the 1.5 hand-off set (`runs/release_1_5.rst`). It took 3,834 s with 8 layout threads and 12 sign-off cores. `calypso_kvc` failed only its record there: its configuration did not name which of kv_core's two runs it counts, and it took the 1.2 GHz run's power (55.43 mW against the recorded 52.74). Commit f3c2fcf names kv_core's 1.1 GHz run; `signoff run signoff/calypso_kvc.toml --release` then ran again on that commit in the same clone and build and gave SIGNOFF PASS (31 checks, the record and the 23 planted faults among them; `runs/release_1_5.rst`). A whole release run of f3c2fcf from an empty build was not made. The figures below come from the release run; its GDS equal those of the work tree's record run and DRC draws.

| target | specification | release 1.5 (1.4) | run |
|---|---|---|---|
| setup and hold at 1.2 GHz | setup 10 ps at SS, hold 5 ps at FF, each level and flat, every mode | kv_core +22.1 and +5.2 ps; top +24.8 and +6.2 ps; flat +22.1 and +7.8 ps | sign-off `slack`, `goals` of `kv_core_1g2`, `calypso_kvc_1g2`; `make check-flat-1g2` |
| setup and hold at 1.1 GHz | as release 1.4 | kv_core +61.1 and +5.2 ps; top +66.8 and +6.2 ps; flat +64.1 and +7.8 ps (kv_core +26.8, +6.2; top +33.3, +9.0; flat +26.8, +6.2) | sign-off of `kv_core`, `calypso_kvc`; `make check-flat` |
| power at 1.2 GHz | kv_core at most 40.0 mW, logic 10.2; top at most 70.0 mW, logic 10.9 | kv_core 33.42 mW, logic 9.68; top 57.47 mW, logic 9.80 | sign-off `power`, `goals` |
| power at 1.1 GHz | kv_core at most 40.0 mW, logic 9.3; top at most 70.0 mW, logic 10.0 | kv_core 30.73 mW, logic 9.06 (30.57, 8.90); top 52.74 mW, logic 8.98 (52.49, 8.89) | sign-off `power`, `goals` |
| kv_core's port budgets | derived at each grade from a flat run of the final layouts; 0 ports beyond | derived at both grades from the flat runs of commit 3dfa4e4's layouts; 0 ports beyond at SS and FF at both grades | `scripts/derive_budgets.py --grade`, `make check-flat`, `make check-flat-1g2` |
| port registers | within 5% of the period (41.65 ps at 1.2 GHz) of the mean | sign-off `clocks` passes at all four; flat: within 24.6 ps of the flat mean at SS and 10.2 ps at FF (the pass-through's first stage) | sign-off `clocks`; flat check |
| static IR drop | kv_core 0.5%, top 1.9% per rail, at each grade's memory figures | 1.2 GHz: kv_core VDD 0.23%, VSS 0.25%; top VDD 0.60%, VDD_KV 0.58%, VSS 0.86%. 1.1 GHz: kv_core 0.21%, 0.23%; top 0.55%, 0.54%, 0.79% | sign-off `ir` |
| hold cells | 2,500 | 1,299: kv_core 658 (memory 341, scan 153, ports 29, rest 135), top 641 (pass-through 575, memory 20, scan 12, top ports 1, rest 33); 1.4: 1,281 | `make hold-classes` |
| Vt mix, leakage | SLVT within 25%; leakage against 1.4's | SLVT 4.0% (2.0%); leakage kv_core 0.802 mW (0.794), top 0.780 mW (0.779) | `make check-slvt`, sign-off `power` |
| spares | a wholly idle cluster within 25 um of every register | kv_core 27 clusters, worst register 21.6 um; top 18, worst 19.5 um | `make check-spares` |
| scan, reset, power-down, gating, unit tests | as release 1.4 | 39 chains, longest 456; xprop pass; power-down seeds 5, 11, 17 pass; 12 gated memories clocked only on an access; 0 of 18 unit tests failed | `make signoff` steps |
| outline, pins | as release 1.1 | die 28,284 um2; LEF equal to release 1.1's | sign-off `goals`, `make check-lef-1.1` |
| the flat check's per-bit lookup | seen to fail on a bad input | a planted fault cuts one bit's own budget to 1 ps, and the check fails with exactly that port beyond | sign-off `faults` (`flat_bit_budget_cut`) |
| DRC | clean, draws on the new layouts | 0 violations in the release run at all four configurations; 4 draws of kv_core and 2 of the top with their own seeds, 0 violations, 92 of 176 kv_core windows and 83 of 300 top windows drawn, the rest listed in `runs/release_1_5.rst` | sign-off `drc`, `--seed` runs |

What changed for integration: every view but the LEF, that is the GDS (new layouts of both levels), both netlists, the SPEF, the Liberty models, the resolved SDC files and the UPF's net names, and the hand-off set gains the 1.2 GHz constraints (`calypso_kvc_1g2_{func,kvoff,shift}.sdc`). What did not: the pins, the pin order and the outline (the LEF equals release 1.1's), the UPF's power intent, the bump plan, the register map, the function at the ports and the latency (32 cycles a vector, the pass-through's two stages). `doc/integration.rst` lists the 1.5 set.

Open in release 1.5: nothing of the specification; `signoff/pending` is empty.

Known weaknesses of release 1.5:
- kv_core's hold margin is 5.2 ps at both grades against the goal of 5 ps, in its memory inputs.
- kv_core's sign-off budgets follow this layout of the top closely at both grades; a new layout of the top needs them derived again.
- kv_core's layout is built on the 1.2 GHz budgets of release 1.4's flat run at 833 ps plus 20 ps; its reset's early budget there (102 ps) lies 12 ps after the final sign-off's (90 ps).
- The RTL fixes of the plan were measured at synthesis level only; their gains after layout were not measured.
- Release 1.4's weaknesses on the layout's output reference, the single measures' savings and the undrawn DRC windows stand.

Release 1.4
-----------

Release 1.4 is the base-layer revision that recovers power at the peak workload: release 1.3's RTL (its REFUSED change is now in the sources) with clock gates in front of all twelve memories, gated register banks at both levels, data gating in the rotation lanes, a late-select of `m_axi_wready` in egress's beat count, and a clock plan for the pass-through's first stage, laid out again at both levels with the same pins, outline and function. The specification's section Power at the workload gives each measure with its cause and estimate, `runs/power_record.rst` the breakdown by unit and kind before and after with the power pictures, and `runs/closure_1_4.rst` what the layouts needed. The design review's section Power recovery has the review of the measures. The RTL freeze moves to commit da3f12a, which brought in the last RTL change. The steps that rebuilt release 1.2 and applied the 1.3 ECO have left `make signoff`; the history keeps them (see below).

Release 1.4 is commit d6d637f. A whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit, with `build/` empty, built both levels to GDS and gave SIGNOFF PASS with the release bars and the goals at `kv_core` (28 checks) and `calypso_kvc` (31 checks, the planted faults and the record among them). Every check of ours passed on the final netlists in the same run, flat timing passed in every mode with 0 ports beyond `kv_core`'s budgets, the top's hand-off LEF equalled release 1.1's (`check-lef-1.1: PASS`), and it wrote the 1.4 hand-off set in `build/handoff/` (`runs/release_1_4.rst`). It took 1,857 s with 8 layout threads and 12 sign-off cores. The lock check had nothing to judge in a clone outside the project's folder; it passes in the working tree. The 1.4 figures below come from that run; its GDS equal those of the work tree's record run and DRC draws.

| target | specification | release 1.4 (1.3) | run |
|---|---|---|---|
| power, kv_core | at most 40.0 mW, logic at most 9.3 mW | 30.57 mW, logic 8.90 mW (46.57, 10.11) | sign-off `power`, `goals` |
| power, top with kv_core | at most 70.0 mW, logic at most 10.0 mW | 52.49 mW, logic 8.89 mW (87.98, 10.88) | sign-off `power`, `goals` |
| memory clocks | each memory clocked only on an access | 12 gated memories clocked only on an access, 127 gates in the table | `make check-gating` |
| setup and hold margins | setup 10 ps at SS, hold 5 ps at FF, each level and flat, every mode | kv_core +26.8 and +6.2 ps; top +33.3 and +9.0 ps; flat +26.8 and +6.2 ps (1.3: top +37.7 and +5.9, flat +15.0 and +3.5) | sign-off `slack`, `goals`; `make check-flat` |
| kv_core's port budgets | derived again from a flat run of the new layouts; 0 ports beyond | derived from the flat run of commit 2eafac7's layouts, a budget for each bit where a bus's bits lie over 30 ps apart; 0 ports beyond at SS and FF | `scripts/derive_budgets.py`, `make check-flat` |
| port registers | within 45.45 ps of the mean | pass | sign-off `clocks` |
| hold cells | 2,500 | 1,281: kv_core 633, top 648 (2,591) | `make hold-classes` |
| static IR drop | kv_core 0.5%, top 1.9% per rail | kv_core VDD 0.21%, VSS 0.23%; top VDD 0.94%, VDD_KV 0.53%, VSS 0.79% | sign-off `ir` of the work tree's record run of d6d637f, whose GDS the release run reproduced (the release run's own reports were not kept) |
| Vt mix, leakage | no higher than 1.3 (SLVT 6.2%, leakage 0.82 and 0.79 mW) | SLVT 2.0%; leakage 0.794 and 0.779 mW | `make check-slvt`, sign-off `power` |
| scan, reset, power-down, spares, unit tests | as release 1.2 | 39 chains, longest 456; xprop, power-down seeds 5, 11, 17 and spares pass; 0 of 18 unit tests failed | `make signoff` steps |
| mutants | 26 of 30 caught | kv_core and top pass; 56 hand mutants of the gating logic all caught by the bench and unit tests | sign-off `mutants`, `runs/mutants.rst` |
| DRC | clean, draws on the new layouts | 0 violations in the release run; 4 draws a level with their own seeds, 0 violations, 90 of 176 kv_core windows and 107 of 300 top windows drawn, the rest listed in `runs/release_1_4.rst` | sign-off `drc`, `--seed` runs |

What changed for integration: every view but the LEF, that is the GDS (new layouts of both levels), both netlists, the SPEF, the Liberty models, the resolved SDC files and the UPF's net names. What did not: the pins, the pin order and the outline (the LEF equals release 1.1's), the UPF's power intent, the bump plan, the register map and the latency. `doc/integration.rst` lists the 1.4 set and gives the block's power at the workload for the chip's power budget.

Open in release 1.4: nothing of the specification; `signoff/pending` is empty.

Known weaknesses of release 1.4:
- The pass-through still takes about one delay cell on each `act_in` bit (606 cells), since its own tree puts the first stage only 6 to 9 ps before the mean at FF.
- kv_core's sign-off budgets give a budget to each bit of a bus whose bits lie more than 30 ps apart, so they follow this layout of the top closely; a new layout of the top needs them derived again.
- The layout's timer reads an output's reference register otherwise than sign-off does (on the top's clamp outputs, where it was measured, 30 ps worse for setup); the top's layout constraints make up for it (`constraints/layout_reference.tcl`), but `kv_core`'s layout keeps the shared reference and so repairs its outputs against more pessimistic times than sign-off uses.
- The single measures' savings were not separated by runs of their own (`runs/power_record.rst`).
- Four DRC draws a level left 86 of kv_core's and 193 of the top's windows undrawn, and the stand-in check of release 1.2 was not run on them.
- The per-bit budget lookup in the flat check was not seen to fail on a bad input of its own; the bus lookup beside it failed on the layouts before the budgets were derived again (22 ports beyond).

Release 1.3
-----------

Release 1.3 adds STATUS.REFUSED, a sticky record of refused APB accesses for software whose posted writes never see `apb_slverr` (interface, Refusal record). It is the first metal-only revision: the change is made on the spare cells of release 1.2's routed top, with the same cells in the same places, the same fill, pins and outline, and only M1 to M4 with their vias redrawn. The committed RTL and layout scripts stay those of release 1.2, and `make signoff` first rebuilds release 1.2 and checks its synthesized netlists, final DEF and GDS against the SHA-256 of the 1.2 release run (`check-rebuild-1.2`). The RTL, bench, model and unit-test change is `eco/refused.patch`, which make applies to a copy of the tree in `build/eco/tree`; the patched top, synthesized there, is the ECO's equivalence reference.

The make targets and scripts named in this section are those of commit 81bb974. The ECO (`make eco-layout`, `flow/calypso_kvc/eco_refused.tcl`, `flow/eco_route.tcl`, `flow/calypso_kvc/eco_refused_final.tcl`) finds its clusters by query, takes seven spare cells by kind, moves their inputs off the tie nets onto the change's nets and routes only the 22 nets it touched, holding every other wire. The flag uses five cells of `spare_regs_1` and is clocked from the register block's leaf and linked into its chain 35; the read bit uses two cells of `spare_apb_1`, beside the response register. `runs/eco_refused.rst` has the cells and their functions, the ties, the nets, the masks, timing before and after and a picture of the change. The change was reviewed before the ECO was written (design review, Refusal record), and its bench and unit-test cases were written from the interface.

![the change's region: the used spares in red and the rerouted wire by layer](runs/calypso_kvc_refused.png)

Release 1.3 is commit 81bb974. A whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit, with `build/` empty, rebuilt release 1.2 bit for bit (`check-rebuild-1.2: PASS`), applied the ECO and gave SIGNOFF PASS with the release bars at `kv_core` (27 checks), `calypso_kvc` (31 checks) and `calypso_kvc_1_3` (32 checks, the ECO's frozen layers, goals, planted faults and record among them). The lock check had nothing to judge in a clone outside the project's folder; it passes in the working tree. Every check of ours passed on the ECO's final netlist and database in the same run, the 1.3 hand-off LEF equalled release 1.1's (`check-lef-1.1: PASS`), and it wrote the 1.3 hand-off set in `build/eco/handoff/` (`runs/release_1_3.rst`). It took 3,503 s with 8 layout threads and 12 sign-off cores. The 1.3 figures below come from that run.

What changed for integration: the masks M1, V1, M2, V2, M3, V3 and M4 of the top, and with them the top's GDS, its netlist (seven spares connected), its SPEF, its Liberty models and its resolved SDC files. What did not: the base layers, V0, V4 to V9 and M5 to M9, the LEF (equal to release 1.1's), the UPF, the bump plan, and `kv_core` with all its views. `doc/integration.rst` lists the 1.3 set.

| target | specification | release 1.3 | run |
|---|---|---|---|
| function | STATUS.REFUSED as the interface specifies | bench passes (12 runs, two of them `refused`), eleven unit tests pass, `refused` among them; 13 mutants of the flag, tried while the tests were written, each fail the unit test or the bench; mutants of the patched RTL caught but for release 1.2's four, which unit tests catch | sign-off `bench`, `mutants`, `faults`; `make unit-tests` in the patched copy |
| equivalence | the ECO's netlist equals the patched synthesis | 6 of 6 items; our proof EQUIVALENT | sign-off `equiv`; `make eco-equivalence` |
| metal only | the same cells, places, fill, pins and outline | 0 cells added, removed, resized or moved; 0 changes on V0, V4 to V9, M5 to M9; pins, pin order and outline kept | sign-off `frozen`, `goals` |
| ECO size | the nets rerouted within the patch's bound (22, derived in the sign-off configuration) | 22 nets rerouted, all within M1 to M4 and V1 to V3 | sign-off `goals`; the route diff in `make eco-layout` |
| clock | as release 1.2 | top setup +37.7 ps, hold +5.9 ps (1.2: +37.8, +5.9) | sign-off of `calypso_kvc_1_3` |
| flat timing, both levels | no negative slack; kv_core's port budgets | worst setup +15.0 ps (func SS), worst hold +3.5 ps (FF); 0 pins beyond the budgets | `make eco-check-flat` |
| spare cells | the used ones checked like other cells; a wholly idle cluster within 25 um of every register | 7 used, listed with their functions; 21 of 23 top clusters wholly idle, worst register 21.8 um | `make eco-check-spares` |
| static IR drop, power | as release 1.2 | VDD 1.29%, VDD_KV 0.81%, VSS 0.88%; 88.0 mW | sign-off `ir`, `power` |
| DRC, LVS | clean | 0 violations and LVS pass; 9 draws on the ECO's GDS, 0 violations, reached all 12 windows that the rerouted nets cross | sign-off, `--seed` runs, `scripts/drc_windows.py --nets` |
| scan, reset, power-down, Vt, hold cells | as release 1.2 | chain 35 takes the flag's flop, 39 chains, longest 457; pass on the ECO's netlist, seeds 5, 11 and 17; SLVT 6.2%; 2,591 hold cells as in 1.2 | `make eco-checks` |

Open in release 1.3: release 1.2's items below still stand (the hold-cell count among them), and nothing of the sign-off limits; `signoff/pending` is empty.

Known weaknesses of release 1.3, besides release 1.2's:
- sign-off's `[frozen]` table names the layers that must stay unchanged, so it lists the kept masks (V0, V4 to V9, M5 to M9) and not the changed ones; the changed set comes from our route diff
- flat timing had read kv_core's output budgets from a pin slack property that can disagree with the port's worst path; read from the paths, both release 1.2 and release 1.3 put 11 outputs up to 18 ps beyond the budgets kv_core had been signed off against, though every flat path met timing. The check now reads the paths, and kv_core's sign-off budgets were derived again from release 1.3's layouts, so kv_core's sign-off constraints differ from release 1.2's while its layout and views do not (`runs/eco_refused.rst`)
- the bench's `rst_n` raced its monitors at the edge where it falls, in the bench of release 1.2 too (the `low_mark` test failed 6 of 25 seeds in the simulator); release 1.3's patch mends the bench, and release 1.2's sources keep the race
- the two REFUSED bench runs take the places of the second seeds of `axi_random` and `low_mark`, since sign-off takes twelve runs
- a refusal and a clearing write cannot meet at the ports, so only the register block's unit test shows that the refusal wins
- the ECO taps nets that the routed netlist names by number; the script stops if a tap's driver is not release 1.2's, so it serves that netlist alone

Release 1.3 is rebuilt from its commit 81bb974 by `make signoff SIGNOFF_FLAGS=--release`, which rebuilds release 1.2 first. Release 1.2 is rebuilt the same way from commit b729980, release 1.1 from 5cbf419 (with release 1.0 first) and release 1.0 from 4606fe7.

Release 1.2
-----------

Release 1.2 is the block's next base-layer revision: the RTL of release 1.1, laid out again at both levels with spare cells and decap designed in, so that a later fix or small change can be made in the metal layers alone. The low mark of release 1.1 is now part of the sources (`rtl/kvc_regs.v`, with its bench runs, reference model and unit test), and the RTL freeze moved to commit 4b9bb5f, which brought it in, since the layout now starts from that RTL. No other RTL changed. The steps that rebuilt release 1.0 and applied the 1.1 ECO left `make signoff` and the tree with it, because the RTL they start from is gone; the history keeps them, and the sections below say how to rebuild each release.

Each level holds clusters of 22 spare cells (two scan flops, a clock gate, two LVT buffers, fifteen small gates and their tie cells), placed after global placement among each unit's registers so that every register has a cluster within 25 um (`make check-spares` measures it on the final databases). Decap cells stand beside the clock tree and the busiest registers, placed before detailed routing. The specification's section Spare cells and decoupling gives the mix, the placement, the names and how a metal-only change uses them; `runs/spares_decap.rst` has the figures and a picture of each level, and `runs/closure_1_2.rst` the closure of the new layouts.

![kv_core after routing, its spare cells in red and decap in blue](runs/kv_core_spares.png)

Release 1.2 is commit b729980. A whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit, with `build/` empty, built both levels to GDS and gave SIGNOFF PASS with the release bars at `kv_core` (28 checks) and `calypso_kvc` (32 checks, the planted faults and the record among them). Every check of ours passed on the final netlists in the same run, the top's hand-off LEF equalled release 1.1's byte for byte (`check-lef-1.1: PASS`), and it wrote the hand-off set (`runs/release_1_2.rst`). It took 1,979 s with 8 layout threads and 10 sign-off cores. The 1.2 figures below come from that run.

What changed for integration: the GDS, both netlists, the SPEF (now sign-off's own extraction), the Liberty models and the resolved SDC files. What did not: the pins, the pin order and the outline (the LEF equals release 1.1's), the register map, the power intent (the UPF only names the clamp enable's net as in the new netlist) and the bump plan. `doc/integration.rst` lists the 1.2 set.

| target | specification | release 1.2 | run |
|---|---|---|---|
| function | as release 1.1 | bench passes (sign-off, 16 items at the top) and ten unit tests pass; mutants caught at both levels, the five that survive at the top caught by unit tests and planted as sign-off faults | sign-off `bench`, `mutants`, `faults`; `make unit-tests` |
| clock | 909 ps at SS, 5% OCV, 27/8 ps uncertainty | kv_core setup +14.2 ps, hold +7.4 ps; top setup +37.8 ps, hold +5.9 ps | sign-off of each level |
| flat timing, both levels | no negative slack; kv_core's port budgets | worst setup +15.0 ps (func SS), worst hold +3.5 ps (FF); 0 pins beyond the budgets | `make check-flat` |
| spare cells | clusters of about 20 to 25 cells, 2 to 3% of each level, every register within 25 um | kv_core 27 clusters, 594 cells, 2.33%, worst register 22.0 um; top 23 clusters, 506 cells, 2.47%, worst 20.5 um | `make check-spares` |
| decap | beside the clock tree and the busiest logic | kv_core 3,363 cells (635 um2), top 1,351 (297 um2); about 45 nW of leakage, which the kit's Liberty does not count | route stage, `runs/spares_decap.rst` |
| pins and outline | as release 1.1 | LEF equal to release 1.1's | `make check-lef-1.1` |
| static IR drop | kv_core 0.5%, top 1.9% per rail | kv_core VDD 0.42%, VSS 0.44%; top VDD 1.29%, VDD_KV 0.81%, VSS 0.88% | sign-off `ir` |
| DRC, LVS | clean | 0 violations and LVS pass at both levels; 28 further draws, 0 violations, reached 118 of kv_core's 176 windows and 154 of the top's 300 | sign-off, `--seed` runs |
| scan | chains of about 500 at most | 39 chains, longest 456 flops, shift simulation passes; spare flops off the chains | `make check-scan` |
| power-down, reset, Vt mix | as release 1.0 | pass on the final netlists, seeds 5, 11 and 17; SLVT 6.2% | `make check-powerdown check-xprop check-slvt` |
| hold cells | 2,500 (200 um2) | 2,591 (177 um2): kv_core 1,410, top 1,181 | `make hold-classes` |
| power at the workload | | kv_core 46.6 mW, top with kv_core 88.0 mW | sign-off `power` |

Open in release 1.2:
- the hold-cell count, 2,591 against the specification's budget of 2,500 (the area, 177 um2, is within its 200 um2); most of the rise over release 1.1 is in kv_core's memory inputs, and its cause is not yet found (`runs/closure_1_2.rst`)
- nothing of the sign-off limits; `signoff/pending` is empty

Known weaknesses, each with its reason:
- one surviving mutant (the APB bridge's abort moved off a waiting access) cannot be told apart at the block's ports under the interface; the control unit test catches it at the bridge's pins (`runs/mutants.rst`)
- the placement equivalence proof judges glitches only on a copy whose scan flops take their scan input from their own data input, since the checker reads the scan mux as a possible pulse even with scan_en held low (`runs/equivalence_pulse.rst`), and that copy leaves out the idle spares, whose tied clock gates the pulse rule rejects (the proof without the pulse rule keeps them and passes), and sign-off's RTL check rests 208 of 19,127 compare points (rotation products) on random cycles
- the power-down simulation runs three seeds of one power test, whose requests all reach the block while ingress pauses between beats
- the kit's SRAM views are typical only, and the kit has one set of extraction rules for every corner, so every slack through a memory is an estimate
- in shift, flat timing takes the clock gates' SE pins as 0, since the timer passes no clock edge through a gate whose SE is held at 1
- kv_core's layout is built on port budgets 20 ps past an earlier flat run's arrival and signed off on budgets 10 ps past the final one's; each new top layout moves its arrival at single pins and its tree depth, so a new top layout needs the budgets derived again
- the AXI ready inputs into kv_core stay near critical, since the top's 450 ps input budget leaves kv_core's egress control about 400 ps; a registered ready with a skid buffer would end that (`runs/closure_1_2.rst`)
- the pass-through keeps about 667 hold cells, one a bit, because the locked min budget of 0 ps at `act_in` leaves each first-stage flop its hold time and the hold uncertainty to cover
- sign-off's DRC draws sample the die and favour windows that hold signal wires: 28 draws reached 118 of kv_core's 176 windows and 154 of the top's 300, and the other 58 and 146, mostly over the memories and over kv_core at the top, were never drawn (`runs/release_1_2.rst`)
- the decap's effect on dynamic drop is not measured, since sign-off's IR check is static, and the kit's Liberty has no decap cell, so its leakage comes from a circuit simulation (`runs/decap_cells.rst`)
- the hand-off manifest names the commit that wrote each view, not the one that built the layouts under it

Release 1.1
-----------

Release 1.1 adds a free-list low mark, so that software learns that frames are running short before paging has to wait for one: the register LOW_MARK (0x030) and the sticky bit STATUS.FREE_LOW (interface, Free-list low mark). It was made as a functional ECO on the routed top of release 1.0. The committed RTL and scripts stayed those of 1.0, and its `make signoff` rebuilt 1.0 first, checking each level's synthesized netlist, final DEF and GDS against the SHA-256 of the 1.0 run. The RTL, bench, model and unit-test change was `eco/low_mark.patch`, which make applied to a copy of the tree in `build/eco/tree`. The patched top is synthesized there as the ECO's equivalence reference, and `flow/calypso_kvc/eco_low_mark.tcl` brings the cones of the new and changed registers into the top's routed database (`runs/eco_low_mark.rst`). The ECO has its own sign-off configuration, `signoff/calypso_kvc_1_1.toml`, with the top's locked limits, `kv_core` as the same hardened block, a frozen table on the 1.0 database and its own goals.

Release 1.1 is commit 5cbf419, and `git checkout 5cbf419` followed by `make signoff SIGNOFF_FLAGS=--release` rebuilds it, release 1.0 first; the make targets named in this section are those of that commit. A whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit, with `build/` empty, rebuilt release 1.0 bit for bit (`check-rebuild-1.0: PASS`), applied the ECO and gave SIGNOFF PASS with the release bars at all three configurations: `kv_core` (28 checks), `calypso_kvc` (31) and `calypso_kvc_1_1` (32, the ECO). Every check of ours passed on the ECO's final netlist in the same run, and it wrote the 1.1 hand-off set (`runs/release_1_1.rst`). It took 2,373 s with 8 layout threads and 12 sign-off cores. The 1.1 figures below come from that run.

What changed for integration: the top's GDS, netlist, SPEF, Liberty models and resolved SDC files (the constraints' reference pins follow the registers' mean arrival). What did not: `kv_core` and its views, the pins, the outline, the LEF (make checks that it equals 1.0's byte for byte), the UPF and the bump plan. `doc/integration.rst` lists the 1.1 set.

Targets of release 1.1, where they differ from release 1.0's or are its own:

| target | specification | release 1.1 | run |
|---|---|---|---|
| function | LOW_MARK and STATUS.FREE_LOW as the interface specifies | bench (14 runs, 12 in sign-off, two of them `low_mark`) and the low mark's unit test pass; mutants of the patched RTL caught but for the five of 1.0 | sign-off `bench`, `mutants`; `make check-low-mark-unit` |
| equivalence | the ECO's netlist equals the patched synthesis | 6 of 6 items | sign-off `equiv` of `calypso_kvc_1_1` |
| frozen | no cell of 1.0 moved; pins, pin order and outline kept | 0 moved; 0 changes to pins, pin order and outline | sign-off `frozen` |
| ECO size | cells added and removed within the cones of the patch | 374 added (at most 374), 88 removed (at most 252), 102 made LVT, 842 nets rerouted | sign-off `frozen`, `goals` |
| clock | 909 ps at SS, 5% OCV, 27/8 ps uncertainty | top setup +42.5 ps, hold +7.2 ps (1.0: +42.7, +7.5) | sign-off |
| flat timing, both levels | no negative slack; kv_core's port budgets | worst setup +24.3 ps (func SS), worst hold +7.2 ps (FF); 0 pins beyond the budgets | `make eco-check-flat` |
| static IR drop | top 1.9% per rail | VDD 1.07%, VDD_KV 0.81%, VSS 0.88% | sign-off `ir` |
| DRC, LVS | clean | 0 violations and LVS pass at the top; the deck ran on 60 of its 300 windows, and on 4 further draws at each level | sign-off, `--seed` runs |
| scan | chains of about 500 at most | 39 chains, longest 466 flops, shift simulation passes | `make eco-checks` |
| power-down, reset, Vt mix | as for 1.0 | pass on the ECO's netlist, seeds 5, 11 and 17; SLVT 8.4% | `make eco-checks` |
| power at the workload | | top with kv_core 88.0 mW | sign-off `power` |

At release 1.1 nothing of the specification was open. Its own weaknesses: the one-cycle rules of the low mark cannot be seen at the block's ports, so a unit test of the register block checks them (now `make check-unit-low-mark`); the changed registers were named by hand, and the cones were copied whole; and five DRC draws a level had placed windows only by their markers' median. The hand-off GDS and LEF of releases 1.0 and 1.1 have the SHA-256 in `runs/release_hand-off.sha256`.

Release 1.0
-----------

Release 1.0 is commit 4606fe7, and `git checkout 4606fe7` followed by `make signoff SIGNOFF_FLAGS=--release` rebuilds it. A whole `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit, with `build/` empty, built both levels to GDS and gave SIGNOFF PASS with the release bars (nothing may be open) at both levels, `kv_core` (28 checks) and `calypso_kvc` (31 checks, `kv_core` as a hardened block). Every check of ours passed on the final netlists in the same run, and it wrote the hand-off set (`runs/release_1_0.rst`). It took 45 minutes with 8 layout threads and 12 sign-off cores. Every figure below comes from that run.

RTL freeze was declared at commit fddc51b, on the RTL of commit 2416a5c, which did not change for releases 1.0 and 1.1. The outline is fixed at 191.16 x 147.96 um (28,284 um2 of die, 189.00 x 145.80 um of core), which the top's sign-off holds as a goal.

Closed:
- specification, interface, integration notes and design review (`doc/`), the paging protocol's model check (`make model`)
- the whole RTL at four lanes, the self-checking bench (twelve runs) and its reference model
- bench, line and branch coverage and mutants at both levels in sign-off; CI in 9 minutes at release 1.0
- both levels through clock tree, routing, ECO and GDS, and sign-off of both with static IR drop
- hold repair brought to its causes: 1,811 hold cells over both levels against 6,575 before (`runs/hold_repair.rst`)
- kv_core's port budgets derived from the flat run of both levels, which the flat check holds the top to
- flat timing across both levels in every mode at SS and FF with the clock arrival of both levels' registers; the four-state reset, scan shift, power-down (three seeds, power-down after beats 0, 1, 12 and 31) and Vt-mix checks on the final netlists
- the hand-off set for chip integration (`make handoff`, the last step of `make signoff`), each view checked as it is written, with a manifest

At release 1.0 nothing of the specification was open. Those of its known weaknesses that still hold are in release 1.2's list above.

Targets and results of release 1.0
----------------------------------

Figures come from the release run above; `runs/release_1_0.rst` has its report lines, `runs/README.rst` the run table and `runs/checks.rst` the checks of ours.

| target | specification | measured | run |
|---|---|---|---|
| clock | 909 ps at SS, 5% OCV, 27/8 ps uncertainty | kv_core setup +15.8 ps, hold +7.6 ps; top setup +42.7 ps, hold +7.5 ps | sign-off of each level |
| flat timing, both levels | no negative slack | worst setup +24.3 ps (func SS), worst hold +7.5 ps (func FF) | `make check-flat` |
| clock arrival, both levels | port registers within 30 ps or 5% of the period of the mean | kv_core's registers 18.2 ps after the top's at SS; port registers within 26.1 ps | `make check-flat` |
| kv_core's port budgets | each pin within its budget | 0 pins beyond, kv_core's worst within 8.5 ps of flat | `make check-flat` |
| throughput | at most 32 cycles a 128-element vector | 32 | bench `workload` run in sign-off |
| lanes | 2 to 4 | 4 | RTL |
| cells | about 48,000 in all (requirements) | planned at RTL freeze: kv_core 21,743, top 11,601; synthesized: kv_core 21,739, top 11,601; after layout: 25,761 and 19,508 instances, 45,269 in all | sign-off `size` and `placement` |
| outline | 53% at 1.3:1 | core 189.00 x 145.80 um (1.296:1), die 28,284 um2 | sign-off `goals` |
| hold cells | 2,500 (200 um2) | 1,811 (127 um2): kv_core 1,013, top 798 | `make hold-classes` |
| SLVT share | at most 25% | kv_core 10.4%, top 5.8%, 8.4% of all instances | `make check-slvt` (routed) |
| static IR drop | kv_core 0.5%, top 1.9% per rail | kv_core 0.42% VDD, 0.44% VSS; top VDD 1.07%, VDD_KV 0.81%, VSS 0.88% | sign-off `ir` |
| DRC, LVS | clean | 0 markers beyond a stock block's and LVS pass at both levels; the deck ran on 36 of kv_core's 176 windows and 60 of the top's 300 | sign-off |
| scan | full scan, chains of about 500 at most | 39 chains, longest 454 flops, shift simulation passes | `make check-scan` on the final netlists |
| clock gating | stage banks gated | 64 gates in kv_core over 82% of its flops, plus the KV clock gate | RTL, synthesis |
| power-down simulation | no unknown into always-on flops or outputs, pass-through running, page table intact | passes on the final netlists, seeds 5, 11 and 17, power-down after beats 0, 1, 12 and 31 with `desc_ready` low | `make check-powerdown` |
| reset from unknown state | no control output unknown after reset | passes on the RTL, synthesized and final netlists | `make check-xprop` |
| power at the workload | | kv_core 46.6 mW, top with kv_core 88.0 mW | sign-off `power` |

The cell limits of sign-off are twice the planned figures (44,000 and 23,200). Memory timing rests on the kit's typical-only SRAM views with a 10% derate, so every slack through a memory is an estimate.

Documents
---------

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: numerics, units, levels, clocks and modes, memories, floorplan, power grid, test |
| `doc/interface.rst` | ports, registers, memory layout, where requests meet, power states, resets |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | the plan review's findings, fixes and covering tests |
| `doc/paging_model.rst` | the model check of the page ownership protocol |
| `runs/README.rst` | the table of layout runs and a record of each run that decided something; `runs/kv_core_route.png` shows the routed partition |
| `runs/release_1_0.rst` | release 1.0's run: sign-off report lines of both levels, the checks of ours and the hand-off set |
| `runs/eco_low_mark.rst` | the ECO of release 1.1: cause and fix of its timing, cells added and removed, figures before and after |
| `runs/release_1_1.rst` | release 1.1's run: sign-off report lines of all three configurations, the checks of ours on the ECO's netlist, the further DRC draws and the 1.1 hand-off set |
| `runs/spares_decap.rst` | release 1.2's spare clusters and decap: counts, places, the worst register, pictures of both levels |
| `runs/closure_1_2.rst` | closure of the 1.2 layouts: pins, clock balance, port budgets, the AXI ready paths, figures before and after |
| `runs/decap_cells.rst` | leakage and capacitance of the decap cells in circuit simulation |
| `runs/mutants.rst` | the mutants that survive at the top, the unit tests that catch them and their planted faults |
| `runs/release_1_2.rst` | release 1.2's run: sign-off report lines of both levels, the checks of ours, the DRC draws and the 1.2 hand-off set |
| `runs/eco_refused.rst` | release 1.3's ECO: the spares used and their functions, the nets and masks changed, timing before and after, the DRC windows over the change, a picture |
| `runs/release_1_4.rst` | release 1.4's run: sign-off report lines of both levels, the checks of ours, flat timing, the 1.4 hand-off set and the DRC draws |
| `runs/closure_1_4.rst`, `runs/power_record.rst` | what closed the 1.4 layouts, with the figures before and after; the power at the workload by unit and kind, before and after, with the power pictures |
| `runs/release_1_3.rst` | release 1.3's run: the rebuild of release 1.2, sign-off report lines of all three configurations, the checks of ours on the ECO and the 1.3 hand-off set |
| `runs/decode_rate.rst` | release 1.6's repair of the decode rate and the idle close: causes, the bench before and after, the two layouts and their flat timing |
| `runs/release_1_6.rst` | release 1.6's run: sign-off report lines of all four configurations, the checks of ours and the hand-off set |
| `runs/ring_places.rst` | release 1.6's stage rows by ring place and the idle close of a waiting vector: causes, tests before and after, the layout's timing fix, flat timing and the sign-off of all four configurations |
| `tools/README.rst` | the tools, their versions and which one runs each step |

Building and testing
--------------------

The project needs the machine's chip tools: synthesis, place and route, simulation and equivalence (see `tools/README.rst`), OpenROAD for pictures, Verilator, and the `signoff` command, which is the project's sign-off. `make model` also needs rumur (`apt-get install rumur`). `build/` may be a link to a cache folder.

| command | does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): bench, coverage and mutants of both levels, the bench of both levels at 1.2 GHz, the unit tests, the flow of `kv_core` through placement with its equivalence proofs and floorplan check, and the early sign-off of both levels; 512 s on a clean clone of commit c083daf with an empty HOME (`1 passed, 0 failed`) |
| `bash tests/run_bench.sh` | the fourteen bench runs in Verilator, with a pass count |
| `make synth floorplan pdn place cts route final gds` | the flow stage by stage, `kv_core` first, since the top is built on its routed views |
| `make signoff` | both levels to GDS, the sign-off command at kv_core and then at the top, each at both speed grades (`kv_core`, `kv_core_1g2`, `calypso_kvc`, `calypso_kvc_1g2`), our checks on the final netlists (scan, reset, power-down, gating, Vt, hold cells, spares, unit tests), flat timing at both grades, the hand-off views and the check that the top's LEF equals release 1.1's (outside CI; `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make unit-tests` | the twenty-one unit tests under `tests/unit/`, each also as `make check-unit-NAME` |
| `make check-spares spare-pictures` | the spare clusters on each level's final database, with their lists beside the layout, and a picture of each level with spares and decap in colour |
| `make check-lef-1.1` | the top's hand-off LEF against release 1.1's SHA-256 |
| `make check-flat-layout` | flat timing on the layout's own extraction, without a sign-off run (`FLAT_GRADE=1g2` for the 1.2 GHz grade; `make check-flat-1g2` on sign-off's runs) |
| `make timing-record` | endpoints by setup slack and the worst path of each unit at both grades, both levels flat and kv_core alone, from sign-off's runs |
| `make handoff` | the block's views for chip integration in `build/handoff/` (GDS, LEF, UPF, Liberty for both power states at SS, TT and FF, netlists and SPEF of both levels, resolved SDC, and a manifest with each file's SHA-256 and commit) |
| `make equivalence` | RTL against synthesis and synthesis against placement for `kv_core`, the latter also with the pulse rule on a copy |
| `make model` | the two Murphi models of the paging protocol (outside CI) |
| `make check-xprop check-scan check-powerdown check-slvt check-flat` | the project's own checks (`mk/checks.mk`); sign-off's faults plant a bad input for each (`signoff/faults_checks.toml`) |
| `make hold-classes` | hold cells of each level's final database by the class of path they mend, against the specification's 2,500 |
| `make power-pictures` | each level's power density at the workload from sign-off's power tables |
| `python3 scripts/derive_budgets.py build/checks/flat --source RUN` | kv_core's port budgets from the flat check's tables (`--layout` for the budgets its layout is built on, 20 ps past the flat arrival where sign-off's are 10; `--grade 1g2` with `build/checks/flat_1g2` for the 1.2 GHz grade's) |
| `python3 scripts/drc_windows.py LABEL=FOLDER ...` | the windows that each sign-off DRC draw checked, from its clips, and the die's windows never drawn; with `--nets` and `--layout` (and `--start`), the windows that an ECO's rerouted nets (or their changed wire) cross, failing while one is undrawn |
