Calypso-KVC specification
=========================

Calypso-KVC is the key/value cache compression and paging unit of an on-device NPU. It takes key and value head vectors from the vector unit, four BF16 elements a cycle, rotates the keys by their position, splits every 32-element group into two BF16 outliers and 30 signed 4-bit residues against an FP8 scale, and writes the result in 2 KB frames through a 256-bit AXI4 write master. A descriptor tells software what landed where. The block also carries the 512-bit activation bus from the matrix engine to the vector unit, two register stages deep.

The block is built in ASAP7 for 1.1 GHz (909 ps) at SS, 0.63 V, 100 C. The datapath is on VDD_KV, a supply that the PMIC switches off in standby and whenever the model runs uncompressed. The ports, registers and memory layout are in the Calypso-KVC interface document.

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
packer                           256-bit rows and outlier entries into the filling stage page
egress                           lookup request, two AXI bursts a page, write response tracking, completion
paging (always on)               page table, free list, lookup, completion, descriptors, APB access to the table
APB bridge, registers, sequencer APB crossing, control registers, power sequence, clamps and the partition's clock gate
pass-through                     two register stages of the 512-bit activation bus
================================ ===========================================================================

The running top-three merge is one cycle, because its result feeds the next cycle's compares. The four new magnitudes are sorted a stage ahead of it, so the loop only merges two sorted lists of three.

The datapath never stalls. Ingress counts each kind's stage pages from the vector that opens a page until egress has read the page out, and it admits a vector that opens a page only while fewer than two are in use. Every accepted beat therefore reaches the packer, and the pipeline needs no advance signal. The group buffer releases a group's beats once its scale is known, so the latency after it varies with the gaps in the input, but the order never changes.
