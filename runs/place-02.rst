place-02: fanout of the twiddle index registers
===============================================

The RTL changed between place-01 and this run (35,559 cells, 9,879 registers). The placement
itself stayed clean, but the fanout check failed::

    fanout: 6121 flops under u_fft_pipe.*, 2 drive more than 32 loads
      36 u_fft_pipe.u_twiddle1.folded1_q\[3\]$_DFF_P_
      33 u_fft_pipe.u_twiddle2.folded1_q\[2\]$_DFF_P_
    FAIL: 2 transform flops drive more than 32 loads

The same register also started the worst core path, which fell to 17.2 ps::

    core_clk 17.2 ps  u_fft_pipe.u_twiddle1.folded1_q[3] -> u_fft_pipe.u_twiddle1.cosine2_q[13]

Cause: the folded twiddle index bits feed both table halves and every row of the table, and
the RTL keeps one copy of each bit. The clock gates of the transform stop its clock, so the
layout tool's register copying, which takes only registers on a free-running clock, does not
apply here.

Fix in the flow: repair now runs with a fanout limit of 32 on the design, so such a net is
split behind buffers and the register itself drives at most 32 loads. The RTL should still
copy these index bits, one copy for each half of the table, so that the buffers and their delay
go away.

============================= ========== ==========
Figure                          place-02   place-03
============================= ========== ==========
Worst setup slack (ps)          17.2       39.8
Flops over 32 loads             2          0
Global route overflow           1 track    1 track
Cell area (um2)                 6,537.7    6,533.8
============================= ========== ==========

The fix was checked by the whole set of checks and by the failure cases of ``make
check-faults``. Hold, the clock tree and routing were not run.
