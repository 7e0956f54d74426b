r02: scan chains stitched on the skeleton
=========================================

After ``scan_replace`` every ``SCE`` and ``SCD`` pin floated, so the constraint check counted them all as unconstrained endpoints.
The scan stage now ties ``SCE`` to the ``scan_en`` pad and each ``SCD`` low, and a stage after global placement stitches the chains and removes those ties.

Each chain takes the flops whose clock traces back to its own clock pin, in rows 60 um high, west to east and back.
The FIFO port-A switch reaches both ``host_clk`` and ``core_clk``, and its flops join the host chain, because test mode holds the switch on ``host_clk``.
No chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - chains (core, host, channel)
     - tied low
     - 1,150, 371, 84 flops
   * - tie cells removed
     - 
     - 1,608
   * - WNS, slow corner, ideal clocks
     - -0.023 ns
     - +0.108 ns
   * - worst hold, ideal clocks
     - -0.501 ns
     - -0.444 ns

The floorplan check at first lost each chain after a few dozen flops, because repair had buffered the scan wires.
It now follows scan wires through buffers, and it traced all 1,605 flops from ``scan_in`` to ``scan_out``.

With the chains in place, the ``scan_out`` false paths of the functional modes match paths, and the early sign-off run passed its exceptions item.
The skeleton's read side of the sample FIFO was unclocked, so about 90 endpoints stayed unconstrained in this run.
Shift-mode hold on the chains was not looked at.
