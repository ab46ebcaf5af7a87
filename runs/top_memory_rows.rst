Top placement: the memory column
================================

The page table and free list stand in the east column in two rows of three. In the first placement of the
complete top the rows sat directly above the band, and paging's logic split between the band and the space
left above the upper row:

::

    Startpoint: u_paging.u_free.capture_bank$_DFF_P_
    Endpoint: u_paging.u_free.word[0]$_DFFE_PP_
     108.98  299.62 v rebuffer1755/Y (BUFx2_ASAP7_75t_L)
       ...
             -69.40   slack (VIOLATED)

``capture_bank`` stood at y = 137 um, above the upper row, while the 32 ``word`` registers it selects spread
from y = 20 to 140 um. Moving both rows against the top of the column leaves a pocket of rows between the band
and the lower row, where paging's logic then gathered, and setup was met. But the nets to the upper row found
no buffer sites inside the column, whose channels are too narrow for rows, so their repair buffers went to
the north strip's east end, and the global router overflowed at the column's north-west corner (658, of which
most within 20 um of x = 155, y = 145). A soft blockage over the strip's east end moved some of them (447).

The rows now stand 8.64 um apart, which leaves rows for buffers between them next to the upper row's pins.

========================================= ========= ========= ==========
rows                                      WNS (ps)  TNS (ps)  overflow
========================================= ========= ========= ==========
above the band, 4.32 um apart             -69.4     -334.6    4
top of the column, 4.32 um apart          0         0         658
the same, soft blockage in the strip      0         0         447
top of the column, 8.64 um apart          0         0         14
========================================= ========= ========= ==========

The soft blockage stays, since it keeps paging out of the strip, which is for ingress. The overflow is the
global router's check after placement, with 0.3 adjustment on M2 to M7; no detailed route has run.
