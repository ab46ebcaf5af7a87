Decap cells: leakage and supply capacitance
===========================================

Both levels of the layout hold the kit's RVT decap cells (DECAPx1, x2, x4, x6 and x10, ``_ASAP7_75t_R``),
and the kit's Liberty has no DECAP cell, so sign-off's power analysis counts nothing for them. That analysis
runs at the typical corner, TT, from the RVT, LVT and SLVT TT libraries at their nominal 0.7 V and 25 C, since
our configuration sets no power corner. We estimated each cell's leakage and its capacitance between VDD and
VSS in ngspice 45 with the kit's BSIM-CMG models and cell netlists, at TT and, for reference, at SS (0.63 V,
100 C).

Method
------

A decap cell is a cross-coupled pair: the NMOS gate is held at VDD through the PMOS, and the PMOS gate at VSS
through the NMOS. Both transistors are on and neither channel has a drain bias, so the cell leaks only through
its gate oxide, and its capacitance is mostly the two inverted gates.

``scripts/decap_cells.py`` writes one deck per cell, corner and netlist under ``/var/cache/decap/CORNER/VIEW/``
and runs them (under a second for all 28). Each deck ties VSS to ground and drives VDD from a source with the
corner's DC value and an AC amplitude of 1 V. The operating point gives the leakage as the current from that
source, and an AC point at 1 GHz gives C = -Im(I) / (2 pi f V). Voltage and temperature are read from the
nominal values of the kit's INVBUF RVT library at each corner. The BSIM-CMG module is loaded as OSDI from a
``.spiceinit`` beside the decks. Transistor names get a leading N, and their W is dropped because NFIN sets the
width there.

Leakage is taken from the schematic netlist (``asap7sc7p5t_28_R.cdl``) and capacitance from the extracted one
(``asap7sc7p5t_28_R.sp``), which adds the wiring of the two internal nodes. Two numerical problems came up:

- The extracted netlists join some nodes with 10 uOhm resistors. With them, the operating point of DECAPx2 at
  SS did not converge (it sat in the transient ramp until the run timed out), and the supply current came out
  in steps of several pA. The script raises every resistor below 1 Ohm to 1 Ohm, which is far below a fin's
  channel resistance.
- Even in the schematic netlist the solver resolves the supply current only to about 0.1 pA, which is 4% of
  DECAPx1's leakage. The script therefore also adds up the model's own gate current (``igtot``) of every
  transistor. The two agree within 0.25 pA for every cell and corner, which also confirms that the gates are
  the only path.

An operating point that only the transient ramp reaches is rejected. With tightened tolerances one such point
gave the inverter at SS 8.9 nA into its input and 14 nA from VDD, where 0.43 nA is right.

Validation against the inverter
-------------------------------

We ran INVx1_ASAP7_75t_R the same way, with its input held at each level, and compared the current from VDD
times VDD with the Liberty's leakage for that state:

====== ======= ===== ============ ============== ============== ======
corner V       C     input        Liberty (pW)   ngspice (pW)   ratio
====== ======= ===== ============ ============== ============== ======
TT     0.7     25    A=0          53.33          35.33          0.66
TT     0.7     25    A=1          48.99          37.72          0.77
SS     0.63    100   A=0          453.24         268.30         0.59
SS     0.63    100   A=1          961.07         805.40         0.84
====== ======= ===== ============ ============== ============== ======

The extracted netlist gives the same figures within 0.3%. The simulated leakage is 16% to 41% below the
Liberty's in every state, and at TT the two states come out in the opposite order. The model cards were written
for BSIM-CMG 107, and the OSDI module warns that it ignores their version, coremod, capmod and nseg parameters,
so we take the gap to be the model version. It is the same order of magnitude, so the set-up holds, and the
script fails if any state lands outside a factor of 2 of the Liberty. Note that this checks subthreshold
leakage, not the gate current that a decap leaks, which the Liberty does not show apart. The decap figures
below are likely low by a similar margin.

Results
-------

Leakage is the current from VDD and that current times VDD. Capacitance is from the extracted netlist.

===================== ==== ========= ========= ======= ========= ========= =======
cell                  fins TT (pA)   TT (nW)   TT (fF) SS (pA)   SS (nW)   SS (fF)
===================== ==== ========= ========= ======= ========= ========= =======
DECAPx1_ASAP7_75t_R   6    2.50      0.00175   0.560   3.07      0.00193   0.489
DECAPx2_ASAP7_75t_R   12   4.77      0.00334   1.134   6.25      0.00394   0.991
DECAPx4_ASAP7_75t_R   24   9.44      0.00661   2.191   12.28     0.00774   1.906
DECAPx6_ASAP7_75t_R   36   14.33     0.01003   3.248   18.53     0.01167   2.820
DECAPx10_ASAP7_75t_R  60   23.53     0.01647   5.359   31.04     0.01955   4.647
FILLER_ASAP7_75t_R    0    0         0         0       0         0         0
===================== ==== ========= ========= ======= ========= ========= =======

Both figures scale with the fin count, at about 0.39 pA and 0.09 fF a fin at TT. At SS the gate current rises
by a quarter to a third despite the lower supply, and the capacitance falls by 13%. The schematic netlist gives 71% to 74%
of the extracted capacitance (0.396 fF for DECAPx1 and 3.956 fF for DECAPx10 at TT). Even DECAPx10 leaks less
than half of one INVx1.

The kit has no netlist for FILLER_ASAP7_75t_R. Its layout has fin and gate shapes but no active area, so it
holds no transistor: the script checks that gate over active is empty for any cell without a netlist, and
fails otherwise (DECAPx1 has 0.0032 um2). FILLERxp5 and the L and SL fillers are empty too (checked once, not
by the script).

With the cell counts of the current final DEFs, the decaps add little power but real capacitance:

============ ====== ============ ============ ===========
level        decaps TT leakage   SS leakage   capacitance
============ ====== ============ ============ ===========
calypso_kvc  1,152  11.3 nW      13.3 nW      3.69 pF
kv_core      3,419  29.6 nW      34.8 nW      9.66 pF
============ ====== ============ ============ ===========

kv_core's last sign-off counted 0.829 mW of leakage, so its decaps would add 0.004%. We see no need to give
sign-off a Liberty view for them.

Failing runs
------------

The script exits 1 with one line on every fault. Each case below was run once:

- A model folder whose ``7nm_TT.pm`` stops before the ``pmos_rvt`` card (``--models``): ``ngspice exit 1:
  Error on line 6 or its substitute: ... Error: incomplete or empty netlist``.
- A stand-in ``ngspice`` first on PATH that prints a note and exits 0: ``no number for leak_a in
  DECAPx4_ASAP7_75t_R.log``.
- A corner that disagrees with the Liberty (``--corner TT=0.7,125``): ``INVx1_ASAP7_75t_R at TT A=0:
  1133.95 pW against Liberty's 53.33 pW, outside a factor of 2``.
- A cell that the kit does not have (``--cells DECAPx3_ASAP7_75t_R``): ``in neither kit netlist nor the kit's
  GDS``.
- Both netlists replaced by an empty file, for DECAPx1: ``0.0032 um2 of gate over active but no netlist``.
- A cell with signal pins (``--cells INVx2_ASAP7_75t_R``): ``unexpected ports ['A', 'Y']``.

Not checked
-----------

The FF corner and the LVT and SLVT decaps (the layout uses only RVT ones) were not run. The capacitance was
taken at 1 GHz only. A spot check of DECAPx10 at TT gave 5.360, 5.359 and 5.282 fF at 0.1, 1 and 10 GHz, with
about 345 Ohm in series. The extracted netlists leave out the VDD and VSS rails, so the rails' own capacitance
is in no figure here, and the filler's zero means only that it has no transistor. The extracted parasitics are
the kit's typical ones, also at SS. Nothing checks the gate current against a source other than this model,
and the gap to the Liberty has no cause beyond the model version.
