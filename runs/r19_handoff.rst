r19: power, IR drop and MBIST on the final netlist
===================================================

The figures below come from the own checks of the release run r19 on its final netlist, with the flow's extracted parasitics at the typical corner, and from the bench's four workloads.
SRAM power rests on the macros' typical Liberty and is an estimate.

Standard-cell power by workload (``make power``):

.. list-table::
   :header-rows: 1

   * - Workload
     - Standard cells
     - Share
     - Budget
     - Clock
     - Registers
     - Logic
     - Leakage
   * - full-load read
     - 22.84 mW
     - 100%
     -
     - 7.63 mW
     - 9.28 mW
     - 5.93 mW
     - 0.007 mW
   * - frozen read
     - 17.34 mW
     - 75.9%
     - 75%
     - 6.02 mW
     - 6.73 mW
     - 4.59 mW
     - 0.007 mW
   * - write
     - 4.38 mW
     - 19.2%
     - 35%
     -
     -
     -
     -
   * - idle
     - 3.43 mW
     - 15.0%
     - 15%
     -
     -
     -
     -

Frozen read against full-load read, by kind of cell (from the power log):

::

  tree buffer     892    6.244    4.809    77%
  skew cell       299    0.978    0.866    89%
  clock gate      121    0.400    0.345    86%
  register       3240    9.276    6.734    73%
  logic         28263    5.931    4.587    77%

By unit, the read path takes 18.28 mW at full-load read and falls to 70% in frozen read, while the shared clock cells (1.87 mW), the sample FIFO (0.52 mW), the transmit and receive FIFOs (0.47 and 0.38 mW) and the ADC capture (0.40 mW) stay at 96% to 100%.
The full tables are written to ``build/checks/power/summary.rst`` and ``breakdown.txt``.

Static IR drop by workload (``make ir``), fed from the eight core supply pads, with the pads' Liberty power on the core rails:

::

  ir_workload_x1.0_VDD drop_mv 9.40 drop_pct 0.784 at 1344.0 1039.5 (FILLER_178_2042)
  ir_workload_x1.0_VSS drop_mv 7.92 drop_pct 0.660 at 1119.4 1141.6 (FILLER_205_1572)
  ir_workload_x1.25_VDD drop_mv 11.75 drop_pct 0.979 at 1344.0 1039.5 (FILLER_178_2042)
  ir_workload_x1.25_VSS drop_mv 9.91 drop_pct 0.825 at 1119.4 1141.6 (FILLER_205_1572)
  ir_frozen_x1.0_VDD drop_mv 8.86 drop_pct 0.738 at 1344.0 1039.5 (FILLER_178_2042)
  ir_frozen_x1.0_VSS drop_mv 7.33 drop_pct 0.611 at 1119.4 1141.6 (FILLER_205_1572)
  ir_write_x1.0_VDD drop_mv 7.36 drop_pct 0.613 at 1344.0 1039.5 (FILLER_178_2042)
  ir_write_x1.0_VSS drop_mv 5.51 drop_pct 0.460 at 1119.4 1141.6 (FILLER_205_1572)
  ir_idle_x1.0_VDD drop_mv 6.92 drop_pct 0.577 at 1344.0 1039.5 (FILLER_178_2042)
  ir_idle_x1.0_VSS drop_mv 5.37 drop_pct 0.447 at 1119.4 1141.6 (FILLER_205_1572)

Sign-off's IR item, at full-load read without the pads' current, read 0.49% on VDD and 0.41% on VSS.

MBIST through the pins on the final netlist (``make mbist-final``):

::

  port  SRAM             side  result  first failing address
     0  u_coef_ram[0]    -     pass    none
     1  u_coef_ram[1]    -     pass    none
     2  u_coef_ram[2]    -     pass    none
     3  u_coef_ram[3]    -     pass    none
     4  u_pulse_ram[0]   -     pass    none
     5  u_pulse_ram[1]   -     pass    none
     6  u_pulse_ram[2]   -     pass    none
     7  u_rx_fifo_ram    A     pass    none
     8  u_rx_fifo_ram    B     pass    none
     9  u_tx_fifo_ram    A     pass    none
    10  u_tx_fifo_ram    B     pass    none
  MBIST_STATUS 0x0000000a, done within 39.7 us (5436 core cycles)

The hand-off views of r19 were built with ``make views`` (13 views, sign-off's extraction at each corner); the timing model sessions read setup -0.069 ns at the slow corner and hold -0.181 ns at the fast corner, as sign-off did.
