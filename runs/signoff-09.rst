signoff-09: make signoff after the schedule and reset fixes
============================================================

``make signoff THREADS=8`` ran at commit 3bc4ea6, which adds three changes to the RTL frozen at
155565b, each answering a case of the second review of the plan (the review table, DR17, DR18
and DR20):

* the earliest next forward start falls by one for each useful sample of the next symbol, so the
  drop rule no longer drops I2 and I3 when the next symbol comes at the gateway's sample rate,
* grid writes wait in a 24-entry queue behind ingress, and reads and flush samples stop at 8
  entries, so F3's write-back survives an I0 that waits for NR REs,
* the core reset is synchronized on assertion as well, and ``nr_ready`` and ``eg_valid`` close
  one cycle before the logic behind them is reset.

The flow rebuilt every stage from synthesis. Every check of the sign-off command passed except
``record``, whose figures were taken at the previous RTL::

    FAIL  record       12 of 18 items passed, 0 s
            fail cell_area_um2: 7991.6, recorded as 7251.8 (within 145)
            fail synth_cells: 40380, recorded as 36626 (within 733)
            fail timed_endpoints: 48377, recorded as 43417 (within 868)
    SIGNOFF FAIL dssm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks all passed on the new layout::

    utilization: cells 6403.4, taps 247.0, macros 19240.0 over core 48860.4 um2: 52.99%
    slvt: 1659 of 49375 cells, 3.4%
    clock gates: 11155 of 11582 flops, 96.3%
    fanout: 6587 flops under u_fft_pipe.*, 0 drive more than 32 loads
    PASS: scan shift through 8 chains
    PASS: no control output unknown after reset
    idle power: 3.253 mW idle against 24.606 mW burst, 13.2% (at most 15%)

The mutants check passed with 29 of 30 and 20 of 20. The survivor held the new lost-write pulse
at 0: run contract_breach accepted any GRID_WRITES_LOST after its first breach. The run now
requires 20 to 28 lost writes there, which the queue's size, its stop level and the samples in
flight give (it reads 25), and it fails with the pulse held at 0 (commit fbedcdf).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff-07 (RTL 155565b)
     - signoff-09 (RTL 68571f3)
   * - cells from synthesis
     - 36,626
     - 40,380
   * - placed cells
     - 44,831
     - 49,599
   * - die
     - 203.796 x 243.810 um
     - 206.064 x 246.510 um
   * - setup slack (func, SS)
     - +35.3 ps
     - +33.9 ps
   * - hold slack (FF)
     - +7.9 ps
     - +5.2 ps
   * - static IR (VDD, VSS)
     - 0.74%, 0.85%
     - 0.83%, 0.81%
   * - power (workload, TT)
     - 52.6 mW
     - 53.2 mW
   * - latency, antenna-symbol
     - 6,192, 2,431 cycles
     - 6,192, 2,431 cycles

The grid-write queue is most of the growth (1,228 more flops, 11,582 in all). The worst setup path is now
``eg_ready`` into the egress fill count, and the worst hold path a wrapper register into
``u_ant3``'s write data at FF. Not run here: the hand-off views (``make views``).
