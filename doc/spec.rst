Calypso-KVC specification
=========================

Calypso-KVC is the key/value cache compression and paging unit of an on-device NPU. It takes key and value head vectors from the vector unit, four BF16 elements a cycle, rotates the keys by their position, splits every 32-element group into two BF16 outliers and 30 signed 4-bit residues against an FP8 scale, and writes the result in 2 KB frames through a 256-bit AXI4 write master. A descriptor tells software what landed where. The block also carries the 512-bit activation bus from the matrix engine to the vector unit, two register stages deep.

The block is built in ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, and from release 1.5 the same layout is signed off at 1.2 GHz (833 ps) as well (Speed grades). The datapath is on VDD_KV, a supply that the PMIC switches off in standby and whenever the model runs uncompressed. The ports, registers and memory layout are in the Calypso-KVC interface document.

Numerics
--------

This section is bit-exact, and the reference model follows it.

BF16 words have the sign in bit 15, the exponent field in bits [14:7] (bias 127) and the fraction in bits [6:0]. An exponent field of 0 is zero or subnormal, and 255 is infinity or NaN. The magnitude of a word is bits [14:0] read as an unsigned integer, so a NaN is larger than infinity, which is larger than every finite value.

Rotation
~~~~~~~~

Keys are rotated in pairs of adjacent elements (2i, 2i+1), for i = 0 to 63. Beat *b* holds the pairs 2b and 2b+1. Values are not rotated and pass bit for bit.

The phase of pair *i* at position *p* is ``(p x FREQ[i]) mod 2^24``, in units of 2^-24 of a turn, where ``FREQ[i] = round(2^24 x 10000^(-i/64) / (2 pi))`` (round half up). FREQ[0] is 2,670,177 and fits in 22 bits.

The top two phase bits are the quadrant *q*, and the next seven bits are the table index *k*. The quarter-wave table holds ``T[k] = round(32768 x sin((2k+1) pi / 512))`` for k = 0 to 127, so every entry lies between 201 and 32,767. Sine and cosine are then

======== ================ ================
*q*      sine             cosine
======== ================ ================
0        +T[k]            +T[127-k]
1        +T[127-k]        -T[k]
2        -T[k]            -T[127-k]
3        -T[127-k]        +T[k]
======== ================ ================

with c and s these integers divided by 32,768. The rotated pair is

    x' = x c - y s,  y' = x s + y c

where x is element 2i and y is element 2i+1. Each result is the exact value of that expression rounded once to BF16:

- An input with exponent field 0 counts as zero.
- If either input has exponent field 255, both outputs are 0x7FC0.
- An exact zero gives 0x0000.
- Otherwise the value is rounded to 8 significant bits, to nearest with ties to even. A rounded magnitude of 2^128 or more gives infinity with the result's sign, and one below 2^-126 gives zero with the result's sign.

Group statistics
~~~~~~~~~~~~~~~~

A group is 32 consecutive elements of a vector (elements 32g to 32g+31, beats 8g to 8g+7), after rotation for keys. Within a group the elements are ranked by magnitude, and equal magnitudes rank by element index, lower first. The first and second become the group's outliers, kept as their BF16 words with their indices (0 to 31 within the group). The third-largest magnitude *m* sets the scale.

Scale
~~~~~

The scale is an FP8 E4M3 code: sign bit 7 (always 0 here), exponent bits [6:3] with bias 7, fraction bits [2:0], subnormals at exponent 0, the largest value 448 (0x7E) and NaN 0x7F. The kind's exponent bias *B* (BIAS.KEY_BIAS or BIAS.VALUE_BIAS, 0 to 31) shifts its range, so code *c* stands for the scale ``S = E4M3(c) x 2^-B``. With *m* as the third-largest magnitude:

- An exponent field of 255 in *m* gives code 0x7F.
- An exponent field of 0 in *m* gives code 0x00.
- Otherwise ``v = m x 2^B / 7`` is rounded to E4M3, to nearest with ties to even (with subnormals in steps of 2^-9). A result above 448 gives 0x7E, and one that rounds to zero gives 0x00.

The code maps the third-largest element to about 7. With B = 0 the normal range starts at a third largest of 7 x 2^-6, about 0.11, and each step of B moves the range down by a factor of two. Groups whose third-largest magnitude lies between 0.11 x 2^-B and 3,136 x 2^-B get a normal scale.

Residues
~~~~~~~~

Every element of a group gets a signed 4-bit residue. The two outliers get 0. With code 0x00 or 0x7F every residue is 0. Otherwise the residue of element *x* is ``x / S`` rounded to the nearest integer with ties to even, then clamped to -8 to 7. An element with exponent field 0 gets 0. No other element can be infinite or NaN here, because it would rank above *m*.

Example: a group whose third-largest magnitude is 1.5 with B = 0 gives v = 0.2142..., which rounds to 0.21875 (code 0x26, 1.75 x 2^-3). An element of -0.6 gives -2.74, so its residue is -3 (0xD).

Units
-----

================================ ===========================================================================
unit                             does
================================ ===========================================================================
ingress                          skid buffer, tag capture, beat counter, page boundary detection, stop for power-down, close markers for idle time and flush
rotation                         phase, quarter-wave sine and cosine, BF16 rotation of two pairs a beat; values take the same delay
group statistics                 sort of the four new magnitudes, then a one-cycle merge into the running top three
group buffer                     holds a group's elements until its scale is known
scale and quantizer              FP8 scale, 4-bit residues with outliers zeroed
packer                           256-bit rows and outlier entries into the next place of the kind's ring
egress                           lookup request, two AXI bursts a page, write response tracking, completion
paging (always on)               page table, free list, lookup, completion, descriptors, APB access to the table
APB bridge, registers, sequencer APB crossing, control registers, the free list's low mark (from release 1.1, an ECO), power sequence, clamps and the partition's clock gate
pass-through                     two register stages of the 512-bit activation bus
================================ ===========================================================================

The running top-three merge is one cycle, because its result feeds the next cycle's compares. The four new magnitudes are sorted a stage ahead of it, so the loop only merges two sorted lists of three.

The datapath never stalls. Each kind keeps a ring of 32 token places, which holds a token's residues in the kind's stage pages and its outlier entries in the kind's outlier list (Memories), and a page is a run of consecutive places. Egress queues up to eight closed pages. Ingress counts a kind's ring tokens from each vector until egress has read the token's last outlier entry, and the pages of both kinds from the vector that opens one until egress starts the page's outlier burst and takes it out of its queue. It admits a vector only while its kind has fewer than 32 tokens in use, and a vector that opens a page only while fewer than eight pages are counted. A vector that waits has its first two beats taken at the port, and ``in_ready`` then stays low until a ring token or a page is free. Every accepted beat therefore reaches the packer, and the pipeline needs no advance signal. The group buffer releases a group's beats once its scale is known, so the latency after it varies with the gaps in the input, but the order never changes.

Levels and power domains
------------------------

The block is built in two levels. The switched datapath is a hardened partition, ``kv_core``, so that VDD_KV is one rectangle with its own grid and every cell in it is on VDD_KV by construction. The top level, ``calypso_kvc``, is always on and places the partition as a block.

=========== ================ ======== ========================================================================= ===================
level       module           supply   contents                                                                  cells at synthesis
=========== ================ ======== ========================================================================= ===================
top         ``calypso_kvc``  VDD      APB bridge, registers, sequencer, paging with the page table and free      11,515
                                      list, pass-through, clamps, KV clock gate, reset registers
partition   ``kv_core``      VDD_KV   ingress, rotation, compression, packer, stage pages, outlier lists,        27,267
                                      egress
=========== ================ ======== ========================================================================= ===================

The cell counts are from the run record First synthesis. Together they make 38,782 cells against the planned 48,000, with the top above its estimate of 7,000, mostly because of the pass-through's 1,024 flops and paging.

Isolation
~~~~~~~~~

Every output of ``kv_core`` passes an AND gate in the always-on area (``u_iso``), which gives 0 while the clamp enable ``kv_iso_n`` is low. There are 401 clamps:

================================== ======
outputs                            clamps
================================== ======
AXI W channel                      290
AXI AW channel                     46
AXI ``bready``                     1
paging requests and completions    28
``in_ready``                       1
status (``kv_idle``, two flags)    3
``scan_out[31:0]``                 32
================================== ======

``kv_iso_n`` comes straight from a register of the sequencer (``clamp_open``). ``scan_en`` also opens the clamps, so that the partition's chains reach ``scan_out`` in shift. With the clamps closed, the ports see ``in_ready`` and every AXI valid and ready low, and paging sees no request. Inputs into ``kv_core`` need no isolation, because they are driven from the always-on side.

Power intent
~~~~~~~~~~~~

The UPF names two domains. PD_TOP holds the top's scope on VDD, and PD_KV holds ``u_core`` on VDD_KV. VSS is one net for both. The clamp strategy covers the outputs of PD_KV with a clamp value of 0, placed in the parent, powered by VDD and VSS, and controlled by ``u_seq/kv_iso_n`` active low. The clamps are the RTL's own gates, so no tool inserts cells for it. Both rails are 0.63 V at SS, so the UPF states that no level shifters are needed. ``kv_iso_n`` keeps no net of its own in the final netlist, so the UPF of the hand-off set names the net at QN of the sequencer's ``clamp_open`` register, active high.

======== ======== ======== ========
state    VDD      VDD_KV   VSS
======== ======== ======== ========
ON       0.63 V   0.63 V   0 V
KV_OFF   0.63 V   off      0 V
======== ======== ======== ========

Sequence
~~~~~~~~

The sequencer resets to OFF, with the clamps closed, the partition in reset and its clock stopped, because after ``rst_n`` it cannot know whether VDD_KV is up. Writing CTRL.KV_ON = 1 in OFF starts the power-up. The cycles count from the edge at which STATUS.POWER becomes UP:

====== ================================================================================
cycle  power-up
====== ================================================================================
0      the KV clock gate is enabled, with the partition's reset held
16     the reset is released, after 16 clock edges in reset
17     the clamps open
18     ingress is released and STATUS.POWER reads ON
20     ``in_ready`` can first be high, three cycles after the clamps open
====== ================================================================================

Clearing CTRL.KV_ON in ON starts the power-down, and STATUS.POWER reads DOWN:

1. Ingress stops at the end of the vector in progress, by its own beat count, or at once between vectors.
2. A close marker closes the open page of each kind, and the pipeline empties into the stage pages.
3. The sequencer waits until the partition reports ``kv_idle`` and paging has no lookup or completion in progress. ``kv_idle`` means that ingress has stopped and sent its marker, no slot is in rotation, compression or the packer, no stage page is in use, and egress has no queued page, no lookup, no write without its response and no completion waiting.
4. The clamps close.
5. One cycle later the partition's reset is asserted, with its clock still running.
6. Four cycles later the clock gate is disabled and STATUS.POWER reads OFF.

Software then has the PMIC switch VDD_KV off. The page table, the free list and every register are on VDD and keep their contents.

Clocks, resets and modes
------------------------

================ ============ =============== ===============================================================
clock            period       modes           source
================ ============ =============== ===============================================================
``clk``          909 ps       func, kvoff     ``clk`` port, root in the always-on area, ``kv_core`` through the KV clock gate
``clk``          10 ns        shift           the same
``pclk``         10 ns        all             ``pclk`` port, asynchronous to ``clk``, APB bridge only
================ ============ =============== ===============================================================

The periods are those of the 1.1 GHz grade; the 1.2 GHz grade has ``clk`` at 833 ps in func and kvoff (Speed grades). Setup uncertainty is 27 ps and hold uncertainty 8 ps, on both clocks in every mode. Timing applies 5% OCV to cell and net delays, early and late. The memories take 10% instead, because the kit has typical Liberty views of them only. A register-to-register path in ``clk`` therefore has 909 - 27 = 882 ps, or about 840 ps of late delay after the derate.

Modes
~~~~~

============ ====================================== =====================================================================
mode         held by case analysis                  timed
============ ====================================== =====================================================================
``func``     ``scan_en`` = 0                        both levels at 909 ps, ``kv_core`` through its timing view at the top
``kvoff``    ``scan_en`` = 0, clamps closed         the always-on logic at 909 ps, with the partition's outputs constant and the paths into it timed against ``clk``
``shift``    ``scan_en`` = 1                        every chain at 10 ns, both rails up, every port at 4 ns
============ ====================================== =====================================================================

In ``kvoff`` the case is set on the output of the sequencer's ``clamp_open`` register, since ``kv_iso_n`` keeps no net name of its own in the netlist. The KV clock gate's enable is left free, so that paths into ``kv_core`` still end at clocked checks. ``kv_core`` has only ``func`` and ``shift``, because it is off in ``kvoff``.

The layout uses a constraint file of its own in which ``scan_en`` is free, so that the shift paths get hold repair. ``scan_en`` changes only at the shift rate (10 ns, eleven ``clk`` periods) and reaches the clamped outputs through one gate, so its paths take a multicycle of 11 for setup and 10 for hold there, and its paths to ``pclk`` flops a maximum delay of 10 ns.

Resets
~~~~~~

Both resets are synchronous and active low, because no ASAP7 scan flop has an asynchronous reset. ``rst_n`` belongs to ``clk`` and ``presetn`` to ``pclk``. Each is registered once where it enters, and only the register fans out. Straight from the port, ``rst_n`` would leave 909 - 410 - 27 = 472 ps to reach every reset flop of both levels. The partition's reset is the registered ``rst_n`` AND the sequencer's reset of the partition. The KV clock gate is held enabled while the registered ``rst_n`` is low, so that the partition sees a reset with its clock running.

APB crossing
~~~~~~~~~~~~

APB transfers cross into ``clk`` by a four-phase request and acknowledge through two-flop synchronizers (``kvc_sync2``). The request goes to ``clk``, and the acknowledge and the ready flag go to ``pclk``. The address, data and response are held in registers and stay stable while the request or the acknowledge is high. Every path between the clocks is therefore bounded to 909 ps without clock latency, in both directions, so that the held data lands before the synchronized request can sample it. Hold is not checked between the clocks, since they are asynchronous and the bound covers the data. An access takes at least four ``pclk`` cycles after its setup phase.

KV clock gate
~~~~~~~~~~~~~

``kv_core`` is clocked through one ICG (``u_kv_cg`` behind ``kvc_clock_gate``) in the always-on area. Its enable comes from the sequencer and is forced on during ``rst_n``, and ``scan_en`` drives its test enable. The floorplan places it in the band's top row directly under the partition's clock pin, 1.39 um from it (run record Top placement: the KV clock gate), so that the gated clock has no run of its own along the band. The RTL names an ``ICGx1_ASAP7_75t_L``, and the clock tree step sizes it up to an ``ICGx4_ASAP7_75t_L``, because it drives about 10 fF of kv_core's clock root. The top's tree takes the partition's clock pin as a sink with the insertion delay of the partition's timing view, so that the registers of both levels meet near one mean arrival. In flat timing of the release run, kv_core's registers arrive 18.2 ps after the top's at SS and 8.1 ps at FF, and every port register of either level lies within 26.1 ps of the flat mean, against the 45.4 ps that the clock check allows (run record Release 1.0). In the fourth runs the gap had been 5.3 ps. The top's own registers now arrive earlier than then (221 against 245 ps at SS), and kv_core's less so (239 against 250 ps).

Port budgets
~~~~~~~~~~~~

The port delays below are the time spent outside the level, measured from the mean clock arrival of the level's registers. Every input is driven by ``BUFx4_ASAP7_75t_L``, and outputs carry 4 fF with a maximum transition of 150 ps. The timing views are written without the driving cell on clock ports, which would otherwise add about 25 ps to every arc.

======================== ================================ ======= ========== =========== ======== =============
group                    ports                            clock   input (ps) output (ps) load     inside (ps)
======================== ================================ ======= ========== =========== ======== =============
ingress                  ``in_*``                         clk     410        410         4 fF     472 / 472
pass-through             ``act_in``, ``act_out``          clk     500        450         8 fF     382 / 432
AXI write master         ``m_axi_*``                      clk     450        500         4 fF     432 / 382
descriptor               ``desc_*``                       clk     410        410         4 fF     472 / 472
reset                    ``rst_n``                        clk     410                             472
APB                      ``apb_*``, ``presetn``           pclk    4,000      4,000       4 fF
scan outside shift       ``scan_*``                       both    410        410         4 fF
every port in shift                                               4,000      4,000
======================== ================================ ======= ========== =========== ======== =============

The last column is what remains in the block of a 909 ps cycle after the outside delay and the setup uncertainty. Outside shift the scan ports are timed against ``clk``, except chain 38, which is on ``pclk``. ``act_out`` carries 8 fF because the vector unit takes it far from the block's edge.

The partition's budgets were first planned from the top's. Where a partition port faces a block port, its budget was the top's budget plus what the top spends between the two (port buffers, clamps and the band's wires), and the ports to the top's paging, sequencer and registers shared the cycle as 300 ps in and 450 ps out. These planned figures left kv_core +1.0 ps at ``pg_rsp_page[0]`` while the flat run of both levels gave +9.2 ps over the whole design, because the top's paging delivers the page 206 ps after the edge, not 300.

The budgets are therefore taken from the layout. The flat check (run record Checks, flat timing) reads, at each of kv_core's pins, the time at which the top delivers an input or needs an output, counted from the mean clock arrival at kv_core's registers in the terms of kv_core's own ``set_input_delay`` and ``set_output_delay``: the latest at SS and the earliest at FF. Each bus then gets its latest figure plus 10 ps as its max budget and its earliest figure less 10 ps as its min budget, rounded outward to whole picoseconds. A bus with no timed path (the constant AXI fields, the unread ``bresp[0]``, and ``scan_en``, which is held at 0 outside shift) takes the widest budget of its group. The min budgets hold in shift as well, since the same registers of the top launch on the same tree there, while the max budgets in shift stay at the top's 4 ns plus 100 ps.

The budgets move with the top's layout, and by more than any margin would hide. Between the flat runs of commit 86115ef and of the fifth full runs, which rebuilt the top with new clock and hold steps, single pins moved by up to 96 ps late (``pg_req_tag``) and 45 ps early (``pg_cpl_error``), and half the buses by more than 18 ps. A layout built on budgets that follow the top would therefore not repeat. kv_core's layout is built on the budgets of the first derivation, from the flat run of 86115ef (``constraints/kv_core.layout_budgets.sdc``), and sign-off holds both levels to the second, from the flat run of the fifth runs (``constraints/kv_core.budgets.sdc``), which kv_core meets as laid out. The flat check fails if any pin of kv_core lies beyond these, so the top is held to what kv_core was signed off against.

The 10 ps margin on both sides keeps kv_core's own sign-off a little stricter than the flat run, which times kv_core's clock port from the top's tree rather than an ideal edge and removes common path pessimism over both levels. With it, kv_core's worst path in its own sign-off stays within 10 ps of the flat run's over the same paths.

================================ ============ ============ ============ ============
group                            input max    input min    output max   output min
================================ ============ ============ ============ ============
ingress (``in_*``)               459 to 485   -13 to -12   485          39
AXI (``m_axi_*``)                509 to 513   -7 to -6     559 to 670   32 to 59
scan (``scan_*``)                559          -6           568          34
the top's logic                  146 to 332   11 to 72     131 to 493   7 to 111
every port in shift              4,100        as above     4,100        as above
================================ ============ ============ ============ ============

Figures are in ps, each range spanning the buses of the group. The top's logic is paging, the sequencer and the registers. Its inputs to the partition are ``pg_*``, ``seq_stop``, ``cfg_*`` and ``rst_n``, and the partition's outputs to it are ``pg_*``, ``kv_idle`` and ``st_*``. A positive output min budget means that the top takes the output later than the edge, so it relaxes kv_core's hold at that port. Each bus's budget stands in ``constraints/kv_core.budgets.csv``, in the partition's constraints and in its sign-off configuration, all three written by ``scripts/derive_budgets.py`` from the flat check's tables. The timing rests on the memories' typical-only views, so its figures are estimates.

Speed grades
------------

The same silicon is screened at two grades: 1.1 GHz (909 ps), as released, and 1.2 GHz (833 ps), for the NPU's next product. Both are at SS, 0.63 V, 100 C, with the same uncertainty and OCV. One layout, one GDS and one netlist a level are signed off at both. ``pclk`` and scan shift stay at 100 MHz.

At 1.2 GHz the neighbours run at 1.2 GHz too, so each port budget on ``clk`` keeps its share of the period (833/909 of the 1.1 GHz figure, rounded up to the ps):

======================== ============ ============ ============ ============
group                    1.1 GHz in   1.1 GHz out  1.2 GHz in   1.2 GHz out
======================== ============ ============ ============ ============
ingress, descriptor      410          410          376          376
pass-through             500          450          459          413
AXI write master         450          500          413          459
``rst_n``, scan outside  410          410          376          376
shift
======================== ============ ============ ============ ============

The memories' every-cycle figures for IR and power scale with the clock: 4.4 mW per 64x256, 2.2 mW per 128x64 and per 256x32 at 1.2 GHz. The constraints take the grade from the variable ``GRADE`` (``1g1`` or ``1g2``) in ``constraints/grade.tcl``; the layout is built at ``1g2``. kv_core's port budgets are derived for each grade from a flat run at that grade, and the flat check holds the top to each.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Release 1.4 has 26.8 ps of setup at 909 ps, and 833 ps takes 76. Its layouts timed at 833 ps (run record Timing of release 1.4 at 1.2 GHz) miss by 49.2 ps flat, at 132 endpoints of the rotation lanes and 39 of paging, and kv_core alone misses also at its reset and at ``m_axi_wready``:

- Rotation lanes (-49.2). Every stage holds 700 to 750 ps of cells, which was the 909 ps clock's share. The worst path starts at the key-beat flag of the operand isolation: ``data_q[4] & key_q[4]`` puts a flag with 17 loads in front of the exponent compare and of the four products.
- Paging at the top (-34.7). Five levels of write-row mux and a three-level decode of the free-list count stand in front of the long wires to the page table's four memories and 1,024 valid bits.
- kv_core's reset (-31.5 alone). The partition's reset is the top's registered ``rst_n``, which fans out over the whole top first, AND the sequencer's reset; it reaches kv_core 424.5 ps after the mean clock, and kv_core's gates' enables and counters then have 380 ps.
- ``m_axi_wready`` (-11.1 alone, +9.6 flat). Nine levels of cells from the port into the stage pages' memory enables and their clock gates.

Fixes
~~~~~

The plan took the fixes in this order: the RTL and the floorplan first, then the clock plan, placement and sizing, and the threshold mix last. Each fix was to mend the paths named above and be judged by the flat run of layouts built with it (run record Closure of the 1.2 GHz layouts). Before any RTL was changed, both levels were synthesized and laid out against the 1.2 GHz constraints with release 1.4's RTL, so that the RTL fixes' gains could be read against a layout at 833 ps. That layout (commit 91e2a10) met the grade by itself: the rotation lanes at +29.5 ps and paging at +30.1 ps flat at 833 ps. Synthesis maps each stage to just meet the clock it is given, so release 1.4's stages sat near the 909 ps clock, which was the record's cause. Synthesized for 833 ps, release 1.4's RTL gave the rotation lanes +68.4 ps at synthesis level (no wires), against +0.1 ps when synthesized for 909 ps, for 0.3% more cell area in kv_core.

The RTL fixes were each built on a copy of the tree, tested and measured at synthesis level, and none was taken, since none is needed at either grade and each costs flops, power at 1.1 GHz or a cycle somewhere:

========================== ================================== ================================== ==============================================
fix                        paths it mends (record)            cost                               measured at synthesis level, and why left
========================== ================================== ================================== ==============================================
1. rotation lanes          every stage, -24.6 to -49.2 ps     1,180 flops, 7 clock gates,        synthesized for 909 ps the lanes still read
                                                              ``ROT_LAT`` 9 to 11                -11.4 ps at 833 ps; the layout at 833 ps
                                                                                                 gives +29.5 ps flat with release 1.4's RTL
2. page table write        paging, -34.7 ps                   109 flops, 1 clock gate, no cycle  write pins from a register or one gate,
   registered                                                 at any handshake                   paging +46.3 to +83.5 ps; left since paging
                                                                                                 has +14.6 ps flat after layout at 833 ps
3. ``m_axi_wready``:       stage pages, -11.1 ps alone        279 flops (a second 256-bit skid   ``wready`` 3 gates deep, +200.9 ps; left since
   enables from registers                                     register); the B channel one cycle the stage pages have +20.1 ps alone and +35.3
                                                              later at ``pg_cpl_*``              flat after layout at 833 ps
4. partition reset         kv_core's reset, -31.5 ps alone    1 flop                             not built: with kv_core's clock aimed by its
   register                                                                                      registers' mean (fix 6), its reset budget is
                                                                                                 303 ps at 1.2 GHz, not 435
========================== ================================== ================================== ==============================================

The fixes taken:

5. Floorplan: none. The outline, pins and LEF stay release 1.1's.
6. Clock plan, two changes. The top aims kv_core's clock gate by the mean arrival at kv_core's registers, which kv_core's abstract step writes beside its slow view. The view's own insertion delay is that of its latest clock pin, and in the 1.2 GHz layout that was a stage page's memory, which the tree aims late; it read 222 ps against a mean of 183 ps and so clocked kv_core 19 ps before the top. kv_core is now aimed 5 ps after the top's mean (10 before), and the pass-through's first stage 20 ps before it (30 before), so that its flops stay within the clock check's window of 41.65 ps at 833 ps (the flat mean counts both levels, and kv_core's lag moves it later). No cell is added.
7. Placement and sizing: both levels are synthesized and laid out against the 1.2 GHz constraints, kv_core on its 1.2 GHz layout budgets (release 1.4's flat run at 833 ps plus 20 ps). kv_core's placed area rose from 11,137 to 11,193 um2 and the top's from 20,748 to 20,777 um2; no flop or latency changed.
8. Threshold mix: unchanged. The ECO's recovery to LVT stays, so that SLVT remains only where a path needs it.

kv_core's port budgets are derived for each grade from the flat run of the final layouts at that grade (``scripts/derive_budgets.py --grade``). The costs in power at 1.1 GHz and the margins at both grades are in the run record Closure of the 1.2 GHz layouts.

Memories
--------

Every SRAM sits behind a wrapper of its own, which keeps the kit macro's pins (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``) and adds ``scan_en``. The wrapper clocks the memory through a clock gate enabled by ``ce_in`` and opened by ``scan_en``, so that the memory sees a clock edge only in a cycle that accesses it (Power at the workload). Read data is valid in the cycle after ``ce_in`` with ``we_in`` low, and the kit model gives unknown data after a cycle without ``ce_in``, so it is sampled only then.

=============== ==================== ===================== ====== =========== ==========================================================
use             macro                wrapper               count  level       organisation
=============== ==================== ===================== ====== =========== ==========================================================
stage pages     fakeram7_64x256      ``kvc_sram_64x256``   4      kv_core     K0, K1, V0, V1, ring place *r* in rows {r[4:1], 0} and {r[4:1], 1} of page r[0]
outlier lists   fakeram7_128x64      ``kvc_sram_128x64``   2      kv_core     one a kind, a ring of 32 tokens of four entries, entry {token, *g*}
page table      fakeram7_256x32      ``kvc_sram_256x32``   4      top         entry *i* in memory i[9:8], word i[7:0]
free list       fakeram7_256x32      ``kvc_sram_256x32``   2      top         ring of 1,024 slots, two a word
=============== ==================== ===================== ====== =========== ==========================================================

Stage pages
~~~~~~~~~~~

A token's residues take two rows, and the two stage pages of a kind hold its ring of 32 places, the even places in the first and the odd ones in the second. Place *r* takes rows {r[4:1], 0} and {r[4:1], 1} of stage page r[0], so rows 32 to 63 are not used. A 256-bit row holds 16 beats of residues, beat *b* in bits [16(b mod 16)+15 : 16(b mod 16)]. The packer writes the first row after beat 15 and the second after beat 31 of the token, and egress reads a page's 2 x COUNT rows place by place from the page's first place. The residue burst starts at the page's first position, so row *h* of the token at position *p* is exactly the 32 bytes at offset 64 x p[3:0] + 32h of the frame. Since consecutive places alternate between the two stage pages, a token can be written while its neighbour drains. The memory is single-ported. A row write of the packer wins, and egress does not read a stage page in a cycle in which it is written but takes the read in the next free cycle. A row write comes twice in 32 beats of its kind. An assertion in the ``kv_core`` unit test checks that no stage page is written and read in one cycle.

Outlier lists
~~~~~~~~~~~~~

An outlier list is a ring of 32 token places of four entries, in the format of the memory layout. Every vector of the kind takes the next place, and its group *g* goes to entry {place, *g*}. A page keeps the place of its first token, and egress reads its 4 x COUNT entries from there, wrapping at 128. The list is single-ported and serves the filling page and the draining pages at once. The fill write wins, the drain read is refused for that cycle, and egress repeats it in the next. A fill write comes at most once in eight beats of its kind, and egress reads four entries ahead of each outlier beat.

Page table
~~~~~~~~~~

An entry is 33 bits (VALID, PAGE, TAG and FILLED), one more than the table memories hold. The memories keep {FILLED[15:0], TAG[5:0], PAGE[9:0]}, and the 1,024 valid bits are always-on flops beside them, which ``rst_n`` clears in one cycle. They lie in 32 groups of 32, each behind a clock gate that opens for a write into its group and while ``rst_n`` is low. A valid bit is read in two registered steps of 32 ways, so that it arrives with the memory's row. Dropping a tag bit instead would alias windows 32,768 positions apart.

After ``rst_n``, paging writes all 256 words of the six table memories at once for 256 cycles. Every page-table row becomes zero, and free-list slot *s* holds frame *s*. STATUS.INIT_DONE then rises.

Free list
~~~~~~~~~

The free list is a ring of 1,024 slots of 10 bits, two to a 32-bit word. Slot *s* lies in memory s[9], word s[8:1], bits [15:0] for an even *s* and [31:16] for an odd one. A lookup of an invalid entry pops the slot at the head. A release reads the tail word and writes it back with the new half, because the other half may still be listed. Paging runs one operation at a time, and a pop reads its word after the last release has written it, so the pop always sees the released frame.

Paging
~~~~~~

Paging takes one operation at a time, in the order completion, table access from APB, lookup. An operation picks, reads the valid bit and the memories, captures the data, writes the entry or the free-list word back and answers, and settles for a cycle. Back to back, that is one operation every five cycles, and a page needs two (lookup and completion). A request is picked in its second cycle, because the in-flight compares are registered. Up to four pages can be between lookup and descriptor, and the descriptor queue has four entries, so a write response is never held up by ``desc_ready``.

Floorplan
---------

The outline follows from 53% utilization at 1.3:1, east-west, of the measured synthesized area with scan and the macros at their LEF size, on a grid of four rows (1.08 um). It was first computed from the run record First synthesis and fixed at RTL freeze from the synthesis of the frozen RTL, with the stage banks' clock gates, which made ``kv_core`` smaller.

====================================== ================= ==========================================
item                                   area (um2)        source
====================================== ================= ==========================================
``kv_core`` cells, scan flops counted   3,753             synthesis at RTL freeze
top cells, scan flops counted           1,759             synthesis at RTL freeze
stage pages                             4 x 1,556         33.25 x 46.80 um
outlier lists                           2 x 361           16.72 x 21.60 um
page table and free list                6 x 351           8.36 x 42.00 um
total                                   14,565
core at 53%                             27,481
====================================== ================= ==========================================

The height is the square root of 27,481 / 1.3, or 145.4 um, which rounds to 145.80 um on the grid, and the width is then 189.00 um (aspect 1.296). The top's die adds a margin of 1.08 um on every side for the pins, so it is 191.16 x 147.96 um, or 28,284 um2. The floorplan script now holds these figures, and the floorplan check holds later synthesis to 53% on them.

The remaining 47% also holds the hold buffers. The design review (finding R10) estimated that every SRAM input misses hold at FF by 22 to 32 ps against the macros' 50 ps hold and that scan adds about 1,600 hold buffers, so the plan budgeted 3,000 hold cells (300 um2). The fourth full runs added 6,575 (543 um2). Split by the class of path they mend (run record Hold repair by class), most of them bought margins that no limit asks for or made up for clock skew that the flow itself had built:

=========================== ============================================================== ================
class                       cause and fix                                                  cells after
=========================== ============================================================== ================
memory inputs               memories clocked with their registers: a memory's clock now    203
                            comes one level up the tree where its inputs have 40 ps of
                            setup to spare
scan (Q to SI)              chains that hop between clock gates' branches: each chain now  374 + 52
                            keeps a gate's flops together
the partition's ports       a min budget of 0 ps at every port: now the top's earliest      70 + 0
                            arrival less 10 ps (Port budgets)
pass-through                the first stage takes ``act_in`` straight into D under the      665
                            block's min budget of 0 ps; it sat 44 ps after the mean at SS
                            and now sits 4 to 17 ps before it, which leaves its hold time
                            and the uncertainty, about one delay cell a bit
the rest                    paths between branches of the tree                             366 + 81
every class                 10 to 12 ps of repair margin at every stage on top of the 8 ps  --
                            hold uncertainty: now none before the ECO and 3 ps there, and
                            delay cells (HB) in place of buffer chains
=========================== ============================================================== ================

Where two figures are given, the first is kv_core's and the second the top's. After these changes the fifth runs add 1,811 hold cells (127 um2), 1,013 in kv_core and 798 in the top. We now budget 2,500 hold cells (200 um2): the measured count with room for about a third more, since each layout of the top moves the pass-through's and the ports' needs by tens of cells. The figures count cells by name (``hold*``) in the final netlists.

Regions
~~~~~~~

========================== ======================================= =================================================================
region                     rectangle in core coordinates (um)      holds
========================== ======================================= =================================================================
south band (VDD)           x 0 to 189.00, y 0 to 32.40             pass-through stage 1 at the west end and stage 2 at the east end, the bus on M4 and M6, AXI clamps and port buffers under ``kv_core``'s AXI pins, paging logic, sequencer and APB bridge to the east, the KV clock gate
east column (VDD)          x 152.28 to 189.00, y 32.40 to 145.80   the six 256x32 macros in two rows of three, and the clamp enable on its way north
north strip (VDD)          x 0 to 152.28, y 139.32 to 145.80       ingress port buffers and the ``in_ready`` clamp
``kv_core`` (VDD_KV)       x 0 to 152.28, y 32.40 to 139.32        the datapath, stage pages and outlier lists
========================== ======================================= =================================================================

The band is 32.40 um high (120 rows). It must carry 512 pass-through pins on each side at two-track spacing, which is 0.096 um a pin on M4 and 0.128 um on M6. Using both layers, 512 pins need 512 / (1/0.096 + 1/0.128) = 28.1 um of edge, and the band adds room for the bus's tracks along its length. No macro stands in the band, so the bus keeps both horizontal layers from end to end, and its flops and repeaters stay in always-on rows. The two pass-through stages are held by placement regions 30 um wide, 6 um in from each edge, so that the port buffers fit between them and the pins. The column is 36.72 um wide, three 8.36 um macros with their channels, and the strip 6.48 um (24 rows).

The areas are not shared evenly. ``kv_core``'s rectangle (152.28 x 106.92 um) holds its cells and macros at 69.2% after routing (run record Release 1.0), while the always-on area is about a third used, because the band and the column are sized by pins and macros rather than by cells. The whole top places at 75% with ``kv_core`` counted as a block (run record Top placement: the KV clock gate).

Macros
~~~~~~

``kv_core``'s origin is at the band's top edge, at (0, 32.40) in the top's core, in orientation R0. Positions below are of the macro's lower-left corner, in ``kv_core``'s die or in the top's die.

================================= =========== ================== ======== ==================================================
macro                             level       position (um)      orient.  placement
================================= =========== ================== ======== ==================================================
K0 (``g_stage[0]``)               kv_core     (0.54, 11.71)      MY       west edge, below K1, pins east
K1 (``g_stage[1]``)               kv_core     (0.54, 59.62)      MY       west edge, against the north edge, pins east
V0 (``g_stage[2]``)               kv_core     (118.49, 11.71)    R0       east edge, below V1, pins west
V1 (``g_stage[3]``)               kv_core     (118.49, 59.62)    R0       east edge, against the north edge, pins west
key outlier list                  kv_core     (51.32, 13.54)     MY       west of the 16.2 um channel at the south centre
value outlier list                kv_core     (84.24, 13.54)     R0       east of that channel
free list 0, 1                    top         (155.16, 54.26),   MY, R0   lower row of the column, facing across one channel
                                              (168.02, 54.26)
page table 0                      top         (180.88, 54.26)    R0       lower row, facing the second's back
page table 1, 2, 3                top         x as above,        MY, R0,  upper row, against the top of the column
                                              y 104.90           R0
================================= =========== ================== ======== ==================================================

Inside ``kv_core`` the data flows from ingress at the north to the packer at the south, between the two columns of stage pages. Each kind's read data is selected and registered beside its column (``kvc_egress_column``), so only 256 bits a kind reach the AXI mux at the south centre. The column's two rows of 256x32 macros stand 8.64 um apart, which leaves rows for buffers next to the upper row's pins, and both rows stand against the top of the column, which leaves a pocket above the band for paging's logic (run record Top placement: the memory column). Every macro has a keep-out of 2 um, and ``kv_core`` one of 1 um.

Pins
~~~~

Horizontal pins are on M4 and M6, and vertical pins on M5 and M7. The spans below are those of the top's placed die.

====================================== ======== ============================= ===============
ports                                  edge     span (um)                     layers
====================================== ======== ============================= ===============
``act_in``, 512 pins                   west     y 1.6 to 32.9                 M4, M6
``act_out``, 512 pins                  east     y 1.6 to 32.9                 M4, M6
ingress                                north    x 53.3 to 94.3                M5, M7
``clk``, ``rst_n``, scan               south    x 3.1 to 45.3                 M5, M7
AXI                                    south    x 47.5 to 111.4               M5, M7
descriptor, APB, ``pclk``, ``presetn`` south    x 114.4 to 192.3              M5, M7
====================================== ======== ============================= ===============

``kv_core`` has its ingress pins on its north edge over the block's own, its AXI pins at the south centre, ``clk``, ``rst_n`` and scan at the south-west, and every other pin at the south-east, toward paging and the registers at the band's east end.

Layers
~~~~~~

Signals route on M2 to M7, and M1 carries the cells' pins and rails. M8 and M9 carry power only, and no signal pin lies above M7. The floorplan check holds both levels to these rules.

Spare cells and decoupling
--------------------------

Both levels carry spare cells, so that a fault found after tape-out, or a small late change of a few gates and flops, can be made in the metal layers alone. A change of the size of release 1.1's low mark (12 flops and 230 gates, with threshold swaps) is beyond them and needs new base layers. The spares stand in clusters of one fixed mix, spread so that every register of the level has a cluster within 25 um (Manhattan, centre to centre). A metal-only change then takes its gates from the cluster nearest to the logic it mends, and the wires it adds stay short enough to meet the clock.

Mix of a cluster
~~~~~~~~~~~~~~~~

The mix follows the fixes that this design is likely to need: an inverted condition, a decode term one input wider, a mux leg in a datapath select, a state bit, a late timing fix and a gated clock.

============ ======================= ===== ==== ============================================================
kind         cell                    count Vt   why
============ ======================= ===== ==== ============================================================
``inv1``     INVx1                   2     RVT  an inverted condition, or a polarity fix on a control
``inv2``     INVx2                   1     RVT  the same on a net with more load
``nand2``    NAND2x1                 2     RVT  a decode or qualify term
``nor2``     NOR2x1                  2     RVT  the same in the other sense
``nand3``    NAND3x1                 1     RVT  a term one input wider
``and2``     AND2x2                  1     RVT  an enable added to a load condition
``or2``      OR2x2                   1     RVT  a second set or clear condition
``aoi22``    AOI22x1                 1     RVT  a mux leg or a two-term decode in one cell
``oai22``    OAI22x1                 1     RVT  the same in the other sense
``ao22``     AO22x1                  2     RVT  a 2:1 mux with an inverter, one bit a cell
``xor2``     XOR2x1                  1     RVT  a compare or parity bit
``buf2``     BUFx2                   1     LVT  a repeater on a rerouted net
``buf4``     BUFx4f                  1     LVT  the same on a longer or heavier net
``sdff``     SDFHx1                  2     RVT  a state bit, the design's own flop
``icg``      ICGx1                   1     LVT  a gated clock for a new register bank
``tielo``    TIELOx1                 1     RVT  the low tie of the cluster's inputs
``tiehi``    TIEHIx1                 1     RVT  the high tie
============ ======================= ===== ==== ============================================================

A cluster holds 22 cells, 10.5 um of row and 2.8 um2. The logic is RVT at the smallest drive, like most of the design's control logic, so that an idle spare adds little leakage. The two buffers are LVT because a spare buffer is most often wanted to win back setup on a net that a change has lengthened. The flops are the design's RVT scan flop and the clock gate the design's LVT gate, so that a new bit or bank is timed like its neighbours. A metal-only change cannot swap a cell's threshold, so the Vt chosen here is the one a fix will get.

Every input of a spare is tied through its cluster's own tie cells: the inputs of the NAND, AND and NAND3 cells high, all others low, the flops' clock, data, scan input and scan enable included. Outputs are left open. The gates and ties are ``dont_touch``, so that timing repair neither sizes nor removes them. The flops are left free, since a ``dont_touch`` flop stops the clock tree builder. With their clock tied, no spare flop is on a clock tree or in a scan chain, and the scan and floorplan checks count them apart by name and by their open output.

Names
~~~~~

A spare is named ``spare_UNIT_N_KIND_I``, such as ``spare_egress_3_nand2_1``, and its cluster's tie cells and nets ``spare_UNIT_N_tielo``, ``spare_UNIT_N_lo`` and ``spare_UNIT_N_hi``. The unit is the one that owns most of the registers nearest to the cluster:

============ ====================================================================================
level        units
============ ====================================================================================
kv_core      ``ingress``, ``rotate`` (rotation lanes), ``stats`` (group statistics and scale), ``buffer`` (group buffer), ``quantizer``, ``packer``, ``stage`` (stage-page and outlier-list control), ``egress`` (with the AXI data mux)
top          ``apb`` (APB bridge), ``regs``, ``paging``, ``freelist``, ``power`` (power sequencer, KV clock gate and clamps), ``pass`` (pass-through stages)
============ ====================================================================================

Placement
~~~~~~~~~

The clusters are placed after the timing-driven global placement, from the registers' places. Cluster centres start on a diamond lattice whose points each reach 20 um in Manhattan distance (neighbours lie 40 um apart), so that every point of the core is within 20 um of one. A point that no register is near is dropped, and a kept point moves to the median of the registers nearest to it unless that leaves one of them more than 20 um away. A unit that owns no cluster then gets one at its registers' median. Each cluster is packed into four or five whole rows, in the free box nearest to the register nearest to its centre, clear of taps, macros, blockages, other clusters and the placement regions of other cells. It joins that register's placement region where there is one (the pass-through stages). The clusters stay fixed while the legalizer moves the cells they were drawn over, and later repairs may shift them a little. A register that legalizing leaves more than 22 um from every cluster gets a cluster of its own unit beside it. The 5 um between the 20 um lattice and the 25 um rule covers the moves of the later stages.

The count follows from the areas. A diamond of 20 um radius covers 800 um2, so ``kv_core``'s 16,282 um2 needs at least 21 clusters, and edges and the memories' outlines add a few. The always-on area of the top is an L of about 12,000 um2 around ``kv_core``, with the band only 32.4 um high, and needs about 20. That is about 2 to 3% of each level's placed instances. The top's spares stand in VDD rows, since no row of the top is on VDD_KV, and ``kv_core``'s are on its own rail, VDD_KV.

``make check-spares`` reads each level's final database and fails unless every register is within 25 um of a cluster's centre, every cluster holds the whole mix, every spare input is tied by its own cluster, no spare output drives a net, every spare gate is ``dont_touch`` and every spare is on the level's VDD. It names the worst register and writes the list of clusters (centre, spread, cells, tie nets) to ``spares.csv`` beside each level's layout.

Using a spare
~~~~~~~~~~~~~

A metal-only change finds its cluster by query, the nearest ``spare_*_N`` centre to the logic it mends, and its cells by kind, from the list of every spare (``spares_cells.csv``). It disconnects the spare's inputs from the tie nets, connects them and the output to the changed nets, and reroutes only those nets. Each cluster offers two flops and twenty gates, so a change that needs more takes them from the next cluster. A spare flop's clock joins the leaf net that clocks the registers of the logic it mends, with the same clock and the same clock gate, never merely the nearest leaf, since the APB bridge's registers near it are on ``pclk`` and ``kv_core``'s leaves lie behind 64 gates. A used spare flop is linked into the chain of its neighbours by metal (scan enable on ``scan_en``, scan input from the preceding flop, its output to the next flop's scan input) and the chain list is updated, so that the block stays fully scanned. The scan and floorplan checks set aside only idle spares, so they check a used one like any other flop. The change clears ``dont_touch`` on the cells it uses, keeps every other ``spare_*`` cell through any sweep of unloaded gates, and runs the spare check on its own database with the list of the spares it used (``make eco-check-spares`` in release 1.3), then the crossing check and flat timing. Its nets are routed with every other wire held, so that only the layers it needs change (run record ECO: the refusal record).

Decoupling
~~~~~~~~~~

Decoupling cells (DECAPx1 to DECAPx10, RVT) go into free sites before detailed routing, since placed after it they broke spacing on M1. They go first beside the cells that switch every cycle: the clock tree's buffers and gates, then the registers of the busiest logic, which are the rotation lanes and the AXI write data (``m_axi_wdata``, its skid register and the egress columns) in ``kv_core``, and the pass-through stages at the top. The free span of a row that touches such a cell is filled from that edge, with the largest decap cells that fit, up to 22 sites (one DECAPx10, 1.19 um) a side, and a gap never crosses a placement region's edge. The rest of each row gets fillers as before. The decap cells are left movable, so the final repair's legalizer may shift a few of them to seat its hold buffers, and the final layout is what the DRC check reads.

The amount is set by the room beside those cells and not by a charge target. A clock leaf buffer here drives about 25 fF of pins and wire, and the decap that fits beside it is of the same order, so the cells mainly shorten the path of the clock's supply current to the rails rather than hold the rail up by themselves. The 22-site cap keeps most of the free area for the hold buffers of the final repair and for spare-based changes. The counts, area and the leakage they add are in the run record Spare cells and decoupling. The kit's Liberty has no decap cell, so the power analysis counts none of that leakage. A circuit simulation of the cells (run record Decap cells in simulation) gives 1.7 to 16.5 pW a cell at the typical corner, from gate leakage alone, and 0.56 to 5.36 fF.

Power grid and IR drop
----------------------

``kv_core`` has a grid of its own. VDD and VSS rails run on M1 and M2 along the rows, with straps on M5 (0.12 um) and M6 (0.288 um) at a pitch of 5.4 um, and M7 straps of 0.544 um at a pitch of 10.8 um. The M7 straps are the block's supply pins. The memories' supply pins are on M4 and are reached from the M5 straps.

The top builds the same lower grid over the always-on area. Above it, M8 and M9 carry power only, and since the kit gives them 0.4 ohm a square they are covered as far as the rules allow: straps of 2 um (the widest M8 takes) with 1 um between them, alternating between the supply and VSS at a pitch of 6 um. Over the always-on area these straps carry VDD and VSS. Over ``kv_core`` a grid of its own carries VDD_KV and VSS with the same straps, lands on the partition's M7 straps, and stops 0.5 um short of the top's. VDD_KV has no strap outside the partition, and its M9 straps are its pins. VSS is shared, and the grid script joins each of the partition's M9 ground straps to the top's strap at the same x across the gap (50 joins). The connectivity check passes on VDD, VDD_KV and VSS.

The six memories of the column draw about 26 mA from VDD, most of it from the one VDD bump over the column. Their supply pins are rows on M4, so over each memory the grid adds M5 straps at 1.08 um, M6 straps at 2.7 um and M7 straps at 1.62 um, which take the current from every pin row up to the M8 straps. M7 over the memories is then mostly power, and signals cross the column on M7 in the channels between the memories.

Bumps
~~~~~

The bump array has a pitch of 40 um and is centred on the die, with power and VSS alternating in both directions and power at the bottom-left position. On the 191.16 x 147.96 um die that is 5 columns (x 15.58 to 175.58 um) and 4 rows (y 13.98 to 133.98 um), 20 bumps in all. A power bump over ``kv_core`` feeds VDD_KV, and any other feeds VDD.

======== ======= =====================================================================
net      bumps   where
======== ======= =====================================================================
VDD      4       three in the band's row (x 15.58, 95.58, 175.58) and one over the column (175.58, 93.98)
VDD_KV   6       over ``kv_core``
VSS      10      the alternate positions
======== ======= =====================================================================

Every bump's landing is taken as 16 um square, and it covers two or three M9 straps of its own net. Sign-off takes each bump as feed points every 2 um along each strap of its net that lies wholly under the landing. The 16 um landing is an assumption of ours, since no package data is given.

IR budget
~~~~~~~~~

The limit is a static drop of 3% per rail at 1.25 times the peak workload. Static drop is linear in current, so that is 2.4% at the workload itself. The drops of the two levels add, so the 2.4% is shared out.

============ ========== ============== ============================================================
level        share      at 0.7 V       rails
============ ========== ============== ============================================================
top          1.9%       13.3 mV        VDD, VSS, and VDD_KV on the top's M8 and M9
``kv_core``  0.5%       3.5 mV         VDD_KV and VSS inside the partition
total        2.4%       16.8 mV
============ ========== ============== ============================================================

Sign-off takes the drop at the typical corner, where the supply is 0.7 V.

VDD has no partition share, but it is still held to 1.9%, because a level has one limit. The SRAM power for IR analysis is taken at an access every cycle, and sign-off adds it to each memory's own Liberty power at the workload:

================= ========== ================ ============ ============
macro             count      each             total        rail
================= ========== ================ ============ ============
fakeram7_64x256   4          4 mW             16 mW        VDD_KV
fakeram7_128x64   2          2 mW             4 mW         VDD_KV
fakeram7_256x32   6          2 mW             12 mW        VDD
================= ========== ================ ============ ============

The peak workload is full-rate keys and values with page writes while the pass-through carries random data every cycle, and its activity is the bench's workload run. In the release run sign-off measured these drops:

============ ========== ========== ==========
level        VDD        VDD_KV     VSS
============ ========== ========== ==========
top          1.07%      0.81%      0.88%
``kv_core``  0.42%                 0.44%
============ ========== ========== ==========

Inside ``kv_core`` its own supply is named VDD; the top connects it to VDD_KV.

Power at the workload
---------------------

The block is judged on its power at the peak workload once timing is met. The figure is sign-off's power of each level's final netlist with extracted wires at the typical corner, with the activity of the bench's ``workload`` run at 909 ps. At the top, ``kv_core`` counts with the power of its own sign-off run. The targets are 70.0 mW for the top with ``kv_core`` and 40.0 mW for ``kv_core``, and 10.0 mW and 9.3 mW of logic (the power less that of the memories and of ``kv_core``).

How the memories count
~~~~~~~~~~~~~~~~~~~~~~

The kit's memory models put all of a memory's dynamic energy on its clock pin, 1.345 pJ on each edge whatever the size, and nothing on a read or a write. A memory clocked in every cycle therefore draws 2.96 mW at 1.1 GHz whether it is accessed or not (2.61 mW in ``kv_core``, whose clock runs for 88% of the workload). Sign-off then adds the every-cycle figures of the IR budget (32 mW for the twelve memories) on top, which no design change moves. A gated memory clock removes the edges of cycles without an access, so it saves most of the Liberty part. In a compiled memory a cycle with ``ce_in`` low already draws little, so the saving is larger in the model than it would be in silicon.

The bench's workload run on release 1.3's netlists accesses the memories at these rates, counted at each memory's pins as it samples them:

================ ======= =================== ====================== ==========================================
memory           count   accesses a cycle    every-cycle figure     at the access rate
================ ======= =================== ====================== ==========================================
stage page       4       0.025               4 mW                   0.10 mW each
outlier list     2       0.099               2 mW                   0.20 mW each
page table       4       0.013 to 0.015      2 mW                   0.03 mW each, nearly all in the start-up clear
free list        2       0.013 to 0.015      2 mW                   0.03 mW each, nearly all in the start-up clear
================ ======= =================== ====================== ==========================================

Scaled by their access rates, the every-cycle figures come to 1.0 mW for the twelve memories instead of 32 mW.

Measures
~~~~~~~~

Release 1.3 drew 46.57 mW in ``kv_core`` (10.11 mW of logic) and 87.98 mW at the top (10.88 mW of the top's own logic). The power record in ``runs/`` has the breakdown by unit and by kind. The table gives each measure that release 1.4 takes, the cause that it removes, the saving estimated from that breakdown, and its cost.

.. list-table::
   :header-rows: 1
   :widths: 30 30 15 25

   * - measure
     - cause removed
     - estimated saving
     - cost
   * - a clock gate beside each memory, enabled by ``ce_in`` and open in scan shift
     - clock edges at memories in cycles without an access (2.6 to 3.0 mW of Liberty power each)
     - 14.8 mW kv_core, 17.5 mW top
     - 12 gates (ICGx4, 0.31 um2 each); the enable is timed against the gate's own clock, a gate's delay ahead of the memory's, and the gate's delay sits in front of the clock pin
   * - the page table's 1,024 valid bits in 32 groups, each behind a gate that opens for a write into it and in reset
     - 1,024 flops clocked in every cycle that change once a page (1.36 mW, all of it their clock pins)
     - 1.3 mW top
     - 32 gates and their 5-bit decodes; ``valid_write`` reaches 32 gate enables
   * - the phase lookup and the products of both rotation lanes held at zero on other beats than keys
     - logic switching on value beats whose products nobody reads
     - 0.5 mW kv_core
     - 85 AND gates, one gate delay ahead of the first phase and product registers
   * - the data banks of the last four rotation slots loaded only on value and marker beats
     - 256 flops that load a key's data after the products, where nobody reads it
     - 0.2 mW kv_core
     - 4 gates
   * - the in-flight slots and the descriptor queue of paging, the free list's word and the table's row behind gates that open on a load, and likewise egress's page queue in ``kv_core``
     - 292 flops at the top clocked in every cycle that load a few times a page, 64 that load on a read, and 408 in egress's queue of eight entries
     - 0.4 mW top, 0.17 mW kv_core
     - 7 gates at the top and 16 in egress; the descriptor queue's gate opens while a descriptor waits, so ``desc_ready`` stays off it
   * - the pass-through's first stage on a tree of its own, clocked about 40 ps before the registers' mean at the slow corner
     - hold cells on every ``act_in`` bit under its min budget of 0 ps (677 cells that switch with the bus)
     - 0.1 mW top and about 600 hold cells
     - 40 ps of setup at ``act_in`` (over 300 ps spare); 19 clock buffers

The memory gates sit in the memory wrappers and are placed beside the memories' clock pins. A memory needs 50 ps of hold against about 30 ps of clock-to-output from the registers that feed it, so each gate hangs on the tree net that clocks its memory up to 40 ps before the registers' mean, as far as the memory's inputs and the gate's enable keep 15 ps of setup at the slow corner. Gates that would hang on one net share a clock buffer beside them. The gates are balanced with the registers in this way, not by the tree builder. In scan shift every gate is open, so the memories and the gated banks shift as before.

The pass-through's first stage takes ``act_in`` under a min budget of 0 ps, so every ps that its flops are clocked after the registers' mean costs delay cells on all 512 bits. The stage gets a tree of its own (16 leaves of 32 flops, two buffers for the halves of its column and a root), which hangs on the main tree where the stage is clocked about 40 ps before the mean at the slow corner, within the 45 ps that port registers allow. At the fast corner, where hold is timed, the stage comes out only a few ps before the mean, because the main tree's long wires scale less between the corners than the stage's short tree.

Two causes were weighed and left. The pass-through's bus crosses the die from stage 1 at the west edge to stage 2 at the east, 141 um from flop to flop, and its 3,275 repeaters and inverters take 3.0 mW, most of it the switching of the wires, which stays whatever the buffering. Routed on M6 and M7 the bus would need fewer repeaters, which would save at most their own 0.9 mW of internal power, but the flow has no per-net layer range. A registered AXI ready with a skid buffer would take about 300 flops, 0.4 mW at the workload, and is weighed only where the ready paths still bind.

Test
----

Every flop is a scan flop. Synthesis maps flops only to cells that have a scan twin, and the floorplan swaps each for its twin, with SE on ``scan_en``. The chains are stitched by location after the first global placement. A chain belongs to one level and one clock domain, holds at most about 500 flops, and never ends on a synchronizer's first stage, because the crossing check would fail on it. The chains of ``kv_core`` come out through the top's scan ports 0 to 31.

=============== ========== ======= ======== ==============
scan ports      level      clock   chains   flops a chain
=============== ========== ======= ======== ==============
0 to 31         kv_core    clk     32       189 to 191
32 to 37        top        clk     6        452 to 457
38              top        pclk    1        86
=============== ========== ======= ======== ==============

The counts are from the layouts of commit e095426 (``kv_core``) and release 1.2 (the top): 6,110 flops in ``kv_core`` and 2,818 in the top, the low mark's twelve included, besides the idle spare flops, which stay off the chains. Release 1.3 links the spare flop that holds STATUS.REFUSED into chain 35 after ``u_regs.idle_cycles_q[9]``, so the top has 2,819 chained flops and chain 35 has 457. The RTL ties ``scan_out`` low, and the layout drives it. Every clock gate has its test enable on ``scan_en``, so that every bank is clocked in shift. Besides the KV clock gate, ``kv_core`` has 90 gates: 64 on its stage register banks (rotation stages, group statistics, the group buffer's entries, quantizer stages, the packer's row slices and egress's per-kind and W registers), 4 on the data of the last four rotation slots, 16 on egress's page queue of eight entries and 6 in front of its memories. The top has 45: 32 on the page table's valid bits, 7 on paging's, the free list's and the table's banks and 6 in front of its memories (Power at the workload). Each gate's enable is the bank's load condition or the module's reset, so that no bank keeps an unknown after reset. ``scan_en`` also opens the clamps. In shift both rails must be up.

The floorplan check walks every chain through the placed netlist from its ``scan_in`` bit to its ``scan_out`` bit and passes at both levels (run record Floorplan check on a bad input).

Throughput and latency
----------------------

The datapath has ``LANES`` = 4 element lanes, so it takes one beat a cycle, and a 128-element head vector takes 32 cycles, keys and values alike. The requirement holds for every order of kinds, heads and page lengths, decode with the keys of every head before the values included. A page that closes by the idle timer or a flush while vectors stream costs one cycle at the port, since its close marker passes ingress as a beat of its own. At 1.1 GHz that is 34 million vectors a second. A vector of 256 bytes leaves as 64 bytes of residues and 32 bytes of outlier entries, which is 3 bytes a cycle on a 32-byte AXI bus, so the AXI port is busy about a tenth of the time at full rate.

The bench's workload run (``+test=workload``) streams eight heads of 32 prefill positions, keys and values, 512 vectors in all, with AXI and ``desc_ready`` always ready and random data on the pass-through. It measured 32.000 cycles a vector over vectors 64 to 448 and printed ``FIGURE vector_cycles 32``, against the specification's limit of 32. The decode run (``+test=decode``) first streams 128 one-token pages at full rate, the keys of heads 0 to 7 and then their values at each of eight positions, and then, round after round, each kind's 16-token page followed at once by one-token pages of its other seven heads. It measured 32.000 cycles a vector in both orders (commit e095426, seeds 2 and 9). The unit test ``kv-core-rate`` drives ``kv_core`` alone with these orders, prefill, the paired long pages below and random orders of kinds, heads and page lengths and measured 32.000 cycles a vector in every one, with ``in_ready`` high throughout the measured span (commit 0b74bd3).

Egress drains pages in close order, and a page of 16 tokens takes about 100 cycles to drain: the lookup, 32 residue beats and 64 outlier entry reads, one a cycle, for its 16 outlier beats. One-token pages that close behind it wait that long, so a page is counted far longer than it takes to fill. This is why a page's stage rows belong to its ring places rather than to a page slot of its own, and why pages are counted only until their outlier burst starts. In decode every vector opens a one-token page, and the page closes only when the next vector of its kind reaches the packer, about 60 cycles after its own first beat arrived. The tightest order found pairs a 15-token page of each kind, keys and values interleaved, and follows it with one-token pages of alternating kinds. In the unit test ``kv-core-rate``, with a paging stub that answers a lookup in 3 cycles, it holds at most 7 of the 8 pages and 18 of a kind's 32 tokens, and it keeps the full rate with lookups of up to 33 cycles. With the top's paging, a bench of the design review (RP3) saw it reach all eight pages without a stall, about 15 cycles of egress delay short of one. Paging's two operations a page take about 10 cycles of each 32.

====================== ================== ================================================================
unit                   latency (cycles)   stages
====================== ================== ================================================================
ingress                2                  skid register, output slot
rotation               9 (``ROT_LAT``)    phase and table 4, products and the rounded sum 4, output 1
group statistics       3                  pairwise compares, top three of the beat, merge into the running three
scale                  2                  divide by 7 with the exponent, round and saturate
group buffer           varies             a group's beats wait until its scale is known, 11 entries
quantizer              4                  capture, align, threshold compares, residues
packer                 1                  row and outlier entry registers
====================== ================== ================================================================

A group's first beat can leave the group buffer 4 cycles after its last beat has entered it, so at full rate every beat spends 11 cycles there, and an element reaches the packer about 28 cycles after it arrives at the port. Its row is written with the 16th beat of its half of the token, so an element lands in its stage page 28 to 43 cycles after it arrives, about 35 on average. These figures are counted from the RTL's stages, not measured.

Details of operation
--------------------

The RTL settles the following where the text above and the interface document leave a choice.

Ingress and the datapath
~~~~~~~~~~~~~~~~~~~~~~~~

- Beat *b* carries the rotation pairs 2b and 2b+1. Pair 2b is bits [31:0], with *x* (element 4b) in bits [15:0] and *y* (element 4b+1) in bits [31:16]. Pair 2b+1 is bits [63:32] in the same way.
- An exact zero from the rotation is always 0x0000, while an underflow keeps the sign of the result, so 0x8000 can appear. Values pass with their sign, and an outlier is kept as its BF16 word, so a negative zero can be an outlier. A negative element that rounds to zero gets the residue 0x0, since the 4-bit code has no negative zero.
- Ingress stops for power-down by its own beat count. It stops after the 32nd beat of a vector whether or not ``in_last`` was on it, and a framing error does not move the stop.
- A kind's idle timer restarts with every beat of that kind, in the cycle the beat leaves the skid buffer, and runs only while the kind has an open page, so a pause inside a vector never closes its page by itself. The timer is also held while a vector of its kind waits at ingress for a ring token or a page, since its first beats have been taken at the port. A vector of the other kind that is held at the port behind the waiting one has no beat taken, so its kind's timer runs on. Its close marker goes out IDLE + 3 cycles after the cycle in which the kind's last beat left the skid buffer, or at the end of the vector then in progress if that is later. With IDLE = 0 the timer never fires.
- A close marker goes ahead of a vector that waits at the boundary. When one marker closes both kinds, the key page is reported to egress first, so its bursts and its descriptor come before the value page's.
- A new exponent bias applies from the groups that end a cycle after the new value reaches the partition.

Registers and APB
~~~~~~~~~~~~~~~~~

- STATUS.KV_IDLE reads 1 in OFF. In the other states it reads the condition that ends a power-down (the partition reports ``kv_idle`` and paging is idle), so it is low while ingress runs.
- CTRL.FLUSH takes effect only in ON. A write with FLUSH set in OFF, UP or DOWN has no effect beyond the write of KV_ON.
- While the ``clk`` side is not ready (in its reset, before INIT_DONE, or before it has seen the request low), an access is refused in its first access cycle, with ``apb_ready`` and ``apb_slverr`` high and no wait states. The same holds while the registered ``presetn`` is low. In the two ``pclk`` cycles after it rises, an access waits instead, until the synchronizers hold real samples.
- A write to PT_ENTRY with VALID low clears the valid bit and writes TAG and PAGE from the data, and FILLED keeps its value. A write with VALID high to an invalid entry writes all three in the same way.
- After initialization every entry reads zero, in PT_ENTRY (VALID, TAG and PAGE) and in PT_FILLED.
- In STATUS, a FRAMING or AXI_ERROR event in the same cycle as a write that clears the flag wins, and the flag stays set.
- RELEASE reads as zero, and a read of CTRL returns KV_ON alone.
- A lookup that finds an invalid entry and an empty free list does not hold its entry, and paging tries it again after every table access (a release or an entry write).
