Runs r71 and r72: diodes at the SRAMs and the antenna round
==========================================================

The strict antenna check (``make antenna-strict``, ``scripts/check_antenna_strict.py``) measures the GDS with the SRAMs' own metal and gates, and counts a driver or diode only from the metal that joins it (specification, section Antennas).
On the layout of release 1.1's successor, commit ec8b4a0, such a check read three SRAM pins over 200: ``u_pulse_ram[1]``'s ``A_BIST_ADDR[5]`` 246 on Metal3, ``u_rx_fifo_ram``'s ``A_ADDR[6]`` 225 on Metal3 and its ``B_DLY`` 224 on Metal4.
Both runs below reuse run r70's build through the clock tree stages (``4_4_laser_hold``), whose inputs are the same in every commit here, and run global routing and everything after it again: ``make NUM_CORES=12 signoff`` in a fresh clone, with the stage databases before global routing copied in with their content stamps.
Neither is a release run from an empty build.

Run r71 (commits 890d7a4 to 14d70a5)
------------------------------------

Flow of 890d7a4: a diode at every SRAM input and beside every gate that an SRAM output drives (``flow/macro_diodes.tcl``), added before global routing, before antenna repair and in each ECO round.
Sign-off read SIGNOFF FAIL, with clocks, electrical and record failing and the tool row open; the strict check read 222.1 on Metal3 at ``u_coef_ram[2]``'s ``A_ADDR[7]`` (over 220) and 200.1 on Metal4 at the ``nand3_1`` ``_27014_``.

- ``u_pulse_ram[1]``'s ``A_DOUT[3]`` drove 81.09 fF against 64 fF: its one gate, ``wire24602``, had six diodes, one from each call, since a gate whose diode the legalizer had put beyond reach got another each time.
- 60 diodes stayed on nets that their pins had left (an SRAM input put behind a first-round slew buffer) and loaded the BIST data fan-out; ``u_tx_fifo_ram``'s ``A_BIST_DIN[31]``, driven by a ``buf_1`` 160 um off, read 0.7202 ns of slew against 0.5952 ns.
- A first-round useful-skew ``dlygate4sd1_1`` drove seven ``u_reg_bridge.host_req_rdata`` registers at 206.37 ps of clock slew at the typical corner (0.33 ns slow), against 150 ps.
- The clock tree check read ``host_clk`` at 0.626 ns of skew (``u_host_link.req_addr[6]`` at 2.575 ns, the transmit FIFO's write synchronizers at 3.201 ns).
- The record item failed on cell area (525,130 against 513,923 um2) and excepted endpoints (10,596 against 10,582).

On r71's final database the route of ``A_ADDR[7]``'s net shows why its diode did not count: the diode sits one row below the halo, straight below the pin, and the router joined it through a 10 um Metal4 jog from the Metal3 wire at the pin, so 32 um of Metal2 and 125 um of Metal3 ran without it.
The LEF gives that pin 0.20085 um2 of gate area on Metal2 and an ``ANTENNAMAXAREACAR`` of 62.72 inside the SRAM; The antenna estimate finds 32.13 um2 of Metal2 and Metal3 joined to the pin without the diode; over 0.20085, plus 62.72, that makes 222.7, against 222.1 on the GDS.

Run r72 (commits 440b305 and ccdb668)
-------------------------------------

Commit 440b305 removes each diode whose pin has left its net, gives a gate one diode, and has the second and third rounds size the driver of each SRAM input over 0.5 ns at the slow corner and buffer each register clock net over 0.19 ns.
Run r72 ran 440b305 through the third round; the clone was moved on to ccdb668 during the third round, before the clock round's sub-make read the Makefile, so the clock round ran on the same inputs and the antenna round (``flow/7_6_antenna.tcl``, new in ccdb668) followed it.
Between the two commits only the Makefile's final input for ``ECO=4``, its new stage and the two new files changed.
The commit after them that adds this record changes ``flow/7_3_trim.tcl`` only in a comment (how far the first round's slow-input buffers can land: over 180 um, 182.7 um at most on r71's final layout), so a build of it runs the second round again from its changed stamp on the same code.

- ``macro_diodes``: 807 diodes at SRAM inputs and 352 beside gates before global routing; 25 removed and 147 added before antenna repair; 35 removed and 84 added in the first round, 18 in the laser stage, 15 in the second round. No pin or gate has two diodes in the second round's database, and the final netlist holds 1,646 ``sg13g2_antennanp``. About 177 SRAM pins in channels have no diode within reach (each stage's ``macro_diodes`` report).
- Second round: four BIST data drivers ``buf_1`` to ``buf_2`` (0.576 ns at most before, 0.297 ns after), and a ``buf_4`` under ``clk_late_net22241`` (seven loads).
- Antenna round: the estimate (``flow/antenna_islands.py``) read ``u_coef_ram[2]``'s ``A_ADDR[7]`` at 221.9 on Metal3, ``u_tx_fifo_ram``'s ``B_DIN[30]`` at 201.6 on Metal3 and its ``A_BIST_DIN[31]`` at 192.0 on Metal4 (``runs/r72_antenna_islands.txt``). ``A_ADDR[7]`` (3.816 ns of setup slack) got ``antenna_buf25625`` at (1348.80, 1118.88) um; the two transmit FIFO pins had no free place within reach and kept their nets. Five nets were routed again.

Results
-------

Sign-off read SIGNOFF FAIL with 26 checks passing: slack failed, the record item failed, and the tool row stayed open (log ``build/flow/logs/signoff.log`` of the run).

- Setup -0.020 ns in func and mbist at the slow corner, one endpoint: ``u_equalizer.x_operand[7]`` into ``z[0]``, the useful-skew path that held r67's worst slack (+0.025 ns there). Whether the clock round or the antenna round's five routed nets moved it was not separated: the antenna round's session, on the third round's extraction, read -0.051 ns before its move, and no extraction of the clock round's database alone was made. Setup in shift +0.819 ns.
- Hold +0.058 ns (slow corner), +0.059 ns (fast corner); clock slew 123.19 ps at most at the typical corner; electrical limits, DRC, LVS, the kit's antennas and IR pass.
- Record: excepted endpoints 10,596 against r67's 10,582 (the figure r71 read too); cell area 523,919 um2 is within 2% of 513,923 um2. The run was not a ``--record`` run, and the record was not written, since the run misses setup.
- Strict antenna check: no gate over 220; one gate over 200, the clock gate ``u_rx_fifo.u_host_ptr_gate.u_cell`` (``slgcp_1``, input ``GATE``) at 200.3 on Metal4, which the 220 allowance lets stand (``runs/r72_antenna_strict.txt``). Every SRAM pin reads 200 or less.
- Own checks: the clock tree check fails on ``core_clk`` at 2.784 to 3.395 ns, 0.610 ns of skew against 0.6 ns (``adc_clk`` 0.432 ns, ``host_clk`` 0.441 ns); every other own check passes: full-load read 21.54 mW, frozen read 72.7%, write 17.6%, idle 13.6% (2.938 mW), IR 0.543% (VDD) and 0.486% (VSS) at 1.25 times full-load read, scan shift through 2,645, 388 and 156 flops, MBIST on the final netlist, xprop, clock gating, TopMetal2 spacing, signal layers, and 54.9% routed utilization with 35,634 cells.

What the runs leave open
------------------------

- r72 is not signed off: setup misses by 0.020 ns and ``core_clk``'s skew by 0.010 ns. No ECO on its routed database was made.
- The antenna estimate reads more than the GDS at some pins (245.1 at ``u_pulse_ram[1]``'s ``A_DIN[2]`` on r71's layout, which the GDS passes) and was compared with the GDS only at the two gates named above; at standard-cell gates it reads several times the GDS, so it lists SRAM pins only.
- A pin in a channel gets neither its diode within reach nor the antenna round's buffer; ``u_tx_fifo_ram``'s ``B_DIN[30]`` stays at an estimated 201.6 and passed on the GDS.
- The strict check runs only in ``make signoff`` (and as ``make antenna-strict``); no stage before the GDS reads it.
