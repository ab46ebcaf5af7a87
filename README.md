Calypso-KVC
===========

Calypso-KVC is the key/value cache compression and paging unit of an on-device NPU. It takes key and value head vectors from the vector unit, four BF16 elements a cycle, rotates the keys by their position, keeps the two largest elements of every 32-element group as BF16 outliers and packs the rest as signed 4-bit residues against an FP8 scale. Pages of 16 tokens go to memory over a 256-bit AXI4 write master, and a descriptor tells software what landed where. The block also carries the 512-bit activation bus from the matrix engine to the vector unit, two register stages deep. The datapath is a hardened partition, `kv_core`, on the switched supply VDD_KV; the top level, `calypso_kvc`, is always on.

The target is ASAP7 at 1.1 GHz (909 ps) at SS, 0.63 V, 100 C.

![calypso_kvc after routing, with kv_core as a block at the north west and the memory column at the east](runs/calypso_kvc_route.png)

Status
------

The block is **signed off**. A whole `make signoff` from a clean checkout of commit 86115ef gave SIGNOFF PASS at both levels, `kv_core` (28 checks) and `calypso_kvc` (31 checks, `kv_core` as a hardened block), and every check of ours passed on the final netlists: flat timing with the clock arrival of both levels, the four-state reset, scan shift, power-down and Vt-mix checks (`runs/checks.rst`). It took 74 minutes on 8 threads. Sign-off with its release bars (`signoff run --release`, nothing may be open) then passed at both levels on the same build. Later commits change documents, the Vt-mix check's report and the hand-off step only, none of which touches a layout.

RTL freeze was declared at commit fddc51b, on the RTL of commit 2416a5c, which has not changed since. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outline is fixed at 191.16 x 147.96 um (28,284 um2 of die, 189.00 x 145.80 um of core).

Closed:
- specification, interface, integration notes and design review (`doc/`), the paging protocol's model check (`make model`)
- the whole RTL at four lanes, the self-checking bench (twelve runs) and its reference model
- bench, line and branch coverage (100% in kv_core, 99.8% in the top) and mutants at both levels in sign-off; CI
- both levels through clock tree, routing, ECO and GDS, and sign-off of both, static IR drop included
- flat timing across both levels in every mode at SS and FF, with the clock arrival of both levels' registers; the reset, scan shift, power-down and Vt-mix checks on the final netlists
- the hand-off views for chip integration (`make handoff`, also the last step of `make signoff`), each checked as it is written

Open:
- nothing of the specification; `signoff/pending` is empty
- kv_core's setup margin is +1.0 ps at one input port (`pg_rsp_page[0]`), against its budget from the top; over both levels, flat, the worst setup slack is +9.2 ps

Known weaknesses:
- five mutants survive at the top: four change nothing at any port (a close flag read only on the last beat, the partition's clock running while it is held in reset, a queue flag masked by the stage-page credits, a rotation stage's test enable) and one only delays an APB access by a `clk` cycle, which the interface allows
- the placement equivalence proof judges glitches only on a copy whose scan flops take their scan input from their own data input, since the checker reads the scan mux as a possible pulse even with scan_en held low, and sign-off's RTL check rests 208 of 19,127 compare points (rotation products) on random cycles
- the power-down simulation runs three seeds of one power test, whose requests all reach the block while ingress pauses between beats
- the kit's SRAM views are typical only, and the kit has one set of extraction rules for every corner
- in shift, flat timing takes the clock gates' SE pins as 0, since the timer passes no clock edge through a gate whose SE is held at 1
- hold repair added 6,575 cells (543 um2) over both levels, about twice the 3,000 the specification budgets, which the core's free area took
- the hand-off set's parasitics come from the layout tool's extraction and not from sign-off's, and its manifest names the commit that wrote each view, not the one that built the layouts under it
- the hand-off's LEF and Liberty checks have not been run on a bad input

Targets and results
-------------------

Figures come from `make signoff` on a clean checkout of commit 86115ef (RTL of commit 2416a5c), whose layouts equal the fourth full runs of both levels; `runs/README.rst` has the run table, `runs/top_grid_and_views.rst` the record of those runs and `runs/checks.rst` the checks of ours.

| target | specification | measured | run |
|---|---|---|---|
| clock | 909 ps at SS, 5% OCV, 27/8 ps uncertainty | kv_core setup +1.0 ps, hold +11.7 ps; top setup +13.8 ps, hold +13.6 ps | sign-off of each level |
| flat timing, both levels | no negative slack | worst setup +9.2 ps (func SS), worst hold +11.7 ps (FF) | `make check-flat` |
| clock arrival, both levels | port registers within 30 ps or 5% of the period of the mean | kv_core's registers 5.3 ps after the top's at SS; port registers within 14.0 ps | `make check-flat` |
| throughput | at most 32 cycles a 128-element vector | 32 | bench `workload` run in sign-off |
| lanes | 2 to 4 | 4 | RTL |
| cells (synthesis) | kv_core at most 1.5 x 82,000; top 1.5 x 14,000 | kv_core 21,743; top 11,601 | sign-off `size` |
| outline | 53% at 1.3:1 | core 189.00 x 145.80 um (1.296:1), die 28,284 um2 | floorplan check |
| SLVT share | at most 25% | kv_core 8.0%, top 2.2% | `make check-slvt` (routed) |
| static IR drop | kv_core 0.5%, top 1.9% per rail | kv_core 0.42% VDD, 0.44% VSS; top VDD 1.25%, VDD_KV 0.82%, VSS 0.88% | sign-off `ir` |
| DRC, LVS | clean | 0 markers and LVS pass at both levels | sign-off |
| scan | full scan, chains of about 500 at most | 39 chains, longest 454 flops, shift simulation passes | `make check-scan` on the final netlists |
| clock gating | stage banks gated | 64 gates in kv_core over 82% of its flops, plus the KV clock gate | RTL, synthesis |
| power-down simulation | no unknown into always-on flops or outputs, pass-through running, page table intact | passes on the final netlists, seeds 5, 11 and 17, power-down after beats 0, 1, 12 and 31 | `make check-powerdown` |
| reset from unknown state | no control output unknown after reset | passes on the RTL, synthesized and final netlists | `make check-xprop` |
| power at the workload | | kv_core 47.0 mW, top with kv_core 89.1 mW | sign-off `power` |

Memory timing rests on the kit's typical-only SRAM views with a 10% derate, so every slack through a memory is an estimate.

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
| `tools/README.rst` | the tools, their versions and which one runs each step |

Building and testing
--------------------

The project needs the machine's chip tools: synthesis, place and route, simulation and equivalence (see `tools/README.rst`), OpenROAD for pictures, Verilator, and the `signoff` command, which is the project's sign-off. `make model` also needs rumur (`apt-get install rumur`). `build/` may be a link to a cache folder.

| command | does |
|---|---|
| `make ci` | the test command (`.ci/run` calls it): bench, coverage and mutants of both levels, the flow of `kv_core` through placement with its equivalence proofs and floorplan check, and the early sign-off of both levels; 16 minutes on a clean clone with an empty HOME (commit b4840cb), on a machine shared with other runs |
| `bash tests/run_bench.sh` | the twelve bench runs in Verilator, with a pass count |
| `make synth floorplan pdn place cts route final gds` | the flow stage by stage, `kv_core` first, since the top is built on its routed views |
| `make signoff` | both levels to GDS, the sign-off command at each level, flat timing and the reset, scan, power-down and Vt checks on the final netlists, then the hand-off views (outside CI; 74 minutes on a clean checkout of commit 86115ef, before the hand-off step joined it) |
| `make handoff` | the block's views for chip integration in `build/handoff/` (GDS, LEF, UPF, Liberty for both power states at SS, TT and FF, netlists and SPEF of both levels, resolved SDC, and a manifest with each file's SHA-256 and commit) |
| `make equivalence` | RTL against synthesis and synthesis against placement for `kv_core` |
| `make model` | the two Murphi models of the paging protocol (outside CI) |
| `make check-xprop check-scan check-powerdown check-slvt` | the project's own checks (`mk/checks.mk`) |
