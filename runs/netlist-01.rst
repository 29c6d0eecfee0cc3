netlist-01: scan, reset and idle-power checks on the routed netlist
===================================================================

The project's own netlist checks ran on the routed netlist of route-01 (RTL a980923, netlist
sha256 d9497857e0d10f92), copied aside so that later flow runs could not change it during the
checks. The parasitics came from the ECO stage's SPEF of the same layout.

=========================== ============================ =============================== =====
Check                       Command                      Result                          Time
=========================== ============================ =============================== =====
Scan definitions            ``make scandef``             9,865 flops in 8 chains         2 s
Scan shift, every chain     ``make scan-check``          pass, 0 errors                  6 s
Scan shift, rewired chain   ``make scan-check-fault``    fails as it must (chain 3 only) 10 s
Reset from all-X            ``make reset-x-check``       fail (see below)                1 s
Reset, one reset port cut   ``make reset-x-check-fault`` fails as it must                5 s
Flops behind clock gates    inside ``idle-power``        9,461 of 9,879, 95.8%           .
Idle power over burst       ``make idle-power``          13.2%, limit 15%                220 s
Idle power, windows swapped ``make idle-power-fault``    758.5%, fails as it must        129 s
=========================== ============================ =============================== =====

Chains 0 to 6 are on core_clk with 1,388 flops each, chain 7 on fab_clk with 149. The shift run
holds ``test_mode`` and ``scan_en`` at 1 with both clocks at 100 MHz, and checks a marker, pairs,
walking ones and pseudo-random bits at each scan-out from exactly the chain's length on, with the
chain's inversion taken from the chain table.

The power windows come from the workload run of the testbench on the netlist: the idle window is
symbol 0's capture before the pipeline first runs (core cycles 2,000 to 4,000), the burst window
symbol 2's capture with the pipeline running (27,000 to 29,000). Power is at the typical corner
with extracted parasitics, standard cells only, with activity on 168,421 of 168,423 pins.

======== =============== =========
Window   Standard cells  Macros
======== =============== =========
idle     3.028 mW        4.211 mW
burst    22.966 mW       19.201 mW
======== =============== =========

At full load the pipeline is busy for most of each symbol: forward frames, inverse frames and the
flush advances that push each inverse out keep it running from about 5,000 cycles after the first
t0 to the end of the run. The only window with capture running and the pipeline idle is the first
symbol's capture, so the idle figure rests on that window.

The reset check failed on three egress tag outputs (``eg_first``, ``eg_last``, ``eg_antenna``),
unknown while ``eg_valid`` was low after reset because their register had no reset, and on
``scan_out[3]`` and ``scan_out[6]`` in functional mode, whose chains end on datapath flops. The tag
register gained its reset in 174bb7b. The scan outputs are answered in the flow by gating each
``scan_out`` with ``scan_en``, so that they read 0 in functional mode as in the RTL.
