Trial synthesis and the choice of TAPS
======================================

Run at commit 8dc820f, slow corner (1.08 V, 125 C), registers kept as
written, 8 threads.

The first synthesis of the whole block at ``TAPS`` = 4 gave 42,606 cells and
6,815 flops. The resampler alone holds 16,000 cells at four taps and 19,400 at
six (3,086 and about 3,540 flops), so every extra tap moves the block further
from the planned 32,000 cells. ``TAPS`` stays at 4, the value nearest the
plan. The count is 33% over the plan and inside the ceiling of 64,000.

The domain split missed the scan plan:

======== ======= ======= ============ ==================
run      core    pixel   pixel share  chain spread
======== ======= ======= ============ ==================
r01      5,885   930     13.65%       10.7% (limit 5%)
======== ======= ======= ============ ==================

With one pixel chain the pixel domain may hold at most 882 flops against
5,885 core flops. The flops per unit showed where the pixel side stood:
descriptor queue and read pipeline 418 (``fifo_read``), read capture
registers 192, output timing 148, status return 80, BIST 65. The fix is
recorded in ``r02_first_placement.rst``.
