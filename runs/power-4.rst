.. ===========================================================================
.. power-4.rst : power after the recovery of release 1.3
.. ===========================================================================

==============================================
Run power-4: power after the recovery
==============================================

1 Runs
======

The changes of specification section 17 were measured one step at a time,
each on a layout built by ``make gds`` at 8 threads (4 for the first two)
in a folder of its own, with the sign-off power check at the sustained load
(with the slack check) and in the idle window (``--only power``). The
release's figures come from the whole sign-off of run release-1.3, whose
power, whole-run and idle checks give the tables of section 3.

============ ======= ======================================== ========= ======== ========= =========
Run          Commit  Sources                                  Sustained Idle     Setup     Hold
============ ======= ======================================== ========= ======== ========= =========
power-3      78ded76 release 1.2 folded, flow of release 1.2  48.742 mW 3.863 mW +1.005 ns +0.115 ns
power-4-r1   0172040 register gates                           47.685 mW 2.293 mW +0.470 ns +0.091 ns
power-4-r12  a08f4df and operand isolation, engine trunk gate 43.858 mW 2.016 mW +0.708 ns +0.107 ns
power-4-int1 e77f301 and spares, slew aim, setup repair and   43.983 mW 2.037 mW +0.947 ns +0.103 ns
                     recovery in the flow
power-4-int2 3927811 and the review fixes of the gates        43.821 mW 1.857 mW +0.920 ns +0.102 ns
power-4-int3 890754d and a routed hold margin of 0.16 ns      43.999 mW 1.866 mW +0.920 ns +0.134 ns
============ ======= ======================================== ========= ======== ========= =========

The first run used the outline sized from the cell area, 0.93 um wider
than the frozen die, before commit 982a536 fixed it. The first two had
neither the setup repair to the recovery margin nor the recovery, so their
setup slack is that of the unchanged flow. The run at commit 0172040 read
+0.470 ns on a sequencer path whose two weak gates drove long wires, which
the flow of release 1.2 leaves alone because it repairs only failing paths.

2 Measured savings against the estimates
========================================

Each change's saving is measured between the runs before and after it, and
listed below against its estimate in specification section 17.3.

================================== ============ ========== ============ ===========
Change                             Estimated,   Measured,  Estimated,   Measured,
                                   sustained    sustained  idle         idle
================================== ============ ========== ============ ===========
Register gates                     0.9 mW       1.057 mW   1.0 mW       1.570 mW
Operand isolation and engine trunk 1.5 mW       3.827 mW   0.5 mW       0.277 mW
Spares, slew aim and recovery      0.5 mW       -0.125 mW  small        -0.021 mW
Review fixes of the register gates none         0.162 mW   none         0.180 mW
Routed hold margin 0.16 ns         none         -0.178 mW  none         -0.009 mW
================================== ============ ========== ============ ===========

The register gates saved more than estimated, most of it in the sequencer
(1.344 to 0.814 mW), the sorter (0.208 to 0.016 mW) and the register file
(0.127 to 0.029 mW). In the idle window the sequencer's timers and the
sorter's registers had been clocked in every cycle.

The operand isolation and the engine's trunk gate saved 2.5 times their
estimate. The spectral product fell from 2.508 to 0.828 mW, the sequencer
by another 0.30 mW (the spectrum bytes and its write data) and the coherent
accumulator from 0.734 to 0.268 mW. The estimate left out the inserted
cells on the same nets: the repair buffers fell from 2.556 to 1.778 mW, the
``rebuffer`` cells alone from 1.938 to 1.323 mW, because the isolated
operands no longer switch the buffers that repair put on them. The clock
tree fell from 4.998 to 4.509 mW, of which the engine's trunk gate is the
larger part.

The flow's changes cost 0.125 mW. The tree built to a leaf aim of 0.135 ns
has fewer cells behind the gates (839 against 951) but more on the trunk,
and draws 4.619 against 4.509 mW. Power recovery recovered nothing: the
layout tool takes a recovery back whole where it saves no area or ends a
hair under its margin at one endpoint, and did so after the tree and on the
routed database (tools/README.rst, section 3.5). The setup repair to the
recovery margin that precedes it lifted setup from +0.708 to +0.947 ns.

The review fixes changed the sorter's gate enable and the sequencer's state
gate enable, and moved the layout. The 0.16 mW and 0.18 mW that they show
are mostly the layout's variation, as is the difference in the tree
between int1 and int2 (964 and 927 cells).

3 Results of the release
========================

.. begin of generated tables

.. Generated by scripts/power_record.py from run release-1.3 on commit 8f74629.
.. Do not edit by hand; rerun the script on the new run folder instead.

The tables of this section, other than the first, come from run release-1.3 on
commit 8f74629, from the workload ``test=workload`` on the final netlist with
extracted parasitics in mode ``func`` at corner ``typ_1p20V_25C``. The
activity was counted over the window from 333.5 to 466.9 us of the 668.3 us
run. The simulation gave the activity of 156,477 of the 156,477 pins. Power
figures are in mW.

3.1 Power by load state
-----------------------

The power of each load state is listed below. Every state is a power check of
the same final netlist, workload, mode and corner, with the activity counted
over its own window of the run. The transform passes are the share of that
window in which the port A memory enables of the 4 transform banks
(``u_bank0`` to ``u_bank3``) are high, as a mean over the banks.

========= ============== ====== ======== ========= ======= ===== ========== ============= ====== ====================
State        Window (us)  Total Internal Switching Leakage Clock Sequential Combinational  Macro Transform passes (%)
========= ============== ====== ======== ========= ======= ===== ========== ============= ====== ====================
sustained 333.5 to 466.9 43.999   34.908     9.010   0.082 4.544     13.042         6.901 19.512                 81.7
average     0.0 to 668.3 22.902   17.153     5.667   0.081 3.235      8.254         4.196  7.216                 48.9
idle      601.8 to 668.3  1.866    1.116     0.668   0.082 1.272      0.434         0.145  0.016                  0.0
========= ============== ====== ======== ========= ======= ===== ========== ============= ====== ====================

3.2 Power by group
------------------

The power of each group of the power check is listed below, with its parts.
The cell counts leave out the 143,405 fill cells, which have no signal pins.

============= ====== ======== ========= ======= ====== =========
Group          Cells Internal Switching Leakage  Total Share (%)
============= ====== ======== ========= ======= ====== =========
clock            972    1.943     2.601   0.000  4.544      10.3
sequential     4,542   11.145     1.893   0.003 13.042      29.6
combinational 40,618    2.368     4.458   0.076  6.901      15.7
macro              8   19.452     0.058   0.002 19.512      44.3
all           46,140   34.908     9.010   0.082 43.999     100.0
============= ====== ======== ========= ======= ====== =========

3.3 Power by unit
-----------------

The power of each top-level instance of the RTL is listed below, with the rows
of inserted cells last. 144 synthesized cells (0.085 mW) feed more than one
unit and are split evenly between them, in cells and power.

============================ ======= ========= ========== ============= ===== ===== ===== =========
Unit                           Cells Registers Sequential Combinational Clock Macro Total Share (%)
============================ ======= ========= ========== ============= ===== ===== ===== =========
``u_fft_butterfly``           11,438     1,029      6.607         3.188 0.028 0.000 9.824      22.3
``u_bank1``                      255         0      0.000         0.000 0.000 4.809 4.809      10.9
``u_bank3``                      255         0      0.000         0.000 0.000 4.806 4.806      10.9
``u_bank0``                      255         0      0.000         0.000 0.000 4.805 4.805      10.9
``u_bank2``                      255         0      0.000         0.000 0.000 4.805 4.805      10.9
``u_bank_xbar``                1,806       464      3.236         0.637 0.018 0.000 3.890       8.8
``u_twiddle_rom``              2,823       191      1.006         0.324 0.004 0.000 1.334       3.0
``u_spec_product``             9,236       650      0.468         0.335 0.006 0.000 0.809       1.8
``u_fft_ctrl``                   235       139      0.637         0.006 0.005 0.000 0.648       1.5
``u_seg_sched``                1,771       487      0.425         0.050 0.022 0.000 0.496       1.1
``u_coh_accum``                3,559       472      0.189         0.057 0.012 0.000 0.258       0.6
``u_smp_writer``                 445       339      0.217         0.002 0.007 0.000 0.226       0.5
``u_spec_ncoh``                  208         0      0.000         0.000 0.000 0.175 0.175       0.4
``u_cfg_cdc``                    156       100      0.108         0.000 0.003 0.000 0.111       0.3
``u_ncoh_accum``                 406       142      0.089         0.001 0.005 0.000 0.096       0.2
``u_smp_buf``                    357         0      0.000         0.004 0.000 0.035 0.039       0.1
``u_coh_hi``                     257         0      0.000         0.000 0.000 0.038 0.038       0.1
``u_coh_lo``                     257         0      0.000         0.000 0.000 0.038 0.038       0.1
``u_ahb_regs``                   199        58      0.027         0.001 0.001 0.000 0.028       0.1
``u_code_gen``                   384        75      0.012         0.001 0.002 0.000 0.015       0.0
``u_peak_sorter``              1,947       353      0.006         0.000 0.005 0.000 0.011       0.0
``u_rst_sync_clk``                 3         2      0.010         0.000 0.000 0.000 0.010       0.0
``u_engine_gate``                  4         0      0.000         0.000 0.004 0.000 0.005       0.0
``u_rst_sync_hclk``                4         2      0.004         0.000 0.000 0.000 0.004       0.0
fill                         143,405         0      0.000         0.071 0.000 0.000 0.071       0.2
logic to block outputs            70         0      0.000         0.000 0.000 0.000 0.000       0.0
repair buffers, ties, diodes   8,158         0      0.000         2.225 0.000 0.000 2.225       5.1
clock tree                       927         0      0.000         0.000 4.423 0.000 4.423      10.1
spare cells                      468         0      0.000         0.000 0.000 0.000 0.000       0.0
============================ ======= ========= ========== ============= ===== ===== ===== =========

The inserted cells outside the clock tree are listed below by the pattern of
their names.

================= ===== ========================================== =====
Name              Cells Cell types                                 Total
================= ===== ========================================== =====
``rebufferN``     4,247 buf_1, buf_2, buf_4, dlygate4sd1_1, ...    1.480
``holdN``         2,721 buf_1, buf_2, buf_4, dlygate4sd1_1, ...    0.449
``fanoutN``         450 buf_1, buf_2, buf_4                        0.187
``remapN``          463 a21o_1, a21o_2, a21oi_1, a21oi_2, ...      0.045
``inputN``           56 buf_1, buf_2, dlygate4sd2_1, dlygate4sd3_1 0.039
``port_bufferN``     85 buf_8                                      0.011
``max_capN``         38 buf_1, buf_2                               0.009
``load_slewN``       17 buf_1, buf_2                               0.004
``outputN``           1 buf_1                                      0.000
``_N__N``            11 tielo                                      0.000
``input_diode_N``    69 antennanp                                  0.000
================= ===== ========================================== =====

3.4 Clock tree
--------------

The power of the inserted clock buffers is listed below by root and branch.
The clock gates themselves are counted with their units.

======== ================== ===== ===== =========
Root     Branch             Cells Total Share (%)
======== ================== ===== ===== =========
``clk``  behind clock gates   818 3.234       7.3
``clk``  trunk                 57 0.734       1.7
``clk``  SRAM branch           32 0.407       0.9
``hclk`` trunk                  8 0.048       0.1
``hclk`` behind clock gates    12 0.000       0.0
======== ================== ===== ===== =========

3.5 Clock gating
----------------

The registers of each clock and the share behind a clock gate are listed
below. Clock pulses are those that reach the register clock pins, as a share
of the pulses at the root.

======== =========== ========= ===== ========= ================= ===============
Clock    Period (ns) Registers Gated Gated (%) Pulses, gated (%) Pulses, all (%)
======== =========== ========= ===== ========= ================= ===============
``clk``        8.510     4,405 4,365      99.1              36.5            37.1
``hclk``      20.000        98    72      73.5               0.0            26.5
======== =========== ========= ===== ========= ================= ===============

Each clock gate is listed below. The enable is the share of time its enable
input is high, and open is the share of clock cycles that pass the gate.

=================================== =============== ========= ========== ======== ========== ============= ==============
Gate                                Clock           Registers Enable (%) Open (%) Tree cells Gate and tree Register power
=================================== =============== ========= ========== ======== ========== ============= ==============
``u_spec_product.u_multiply_gate``  ``clk``               384        6.5      6.5         60         0.052          0.253
``u_fft_butterfly.u_multiply_gate`` ``clk`` (gated)       344       75.2     88.1         52         0.518          1.990
``u_peak_sorter.u_list_gate``       ``clk``               272        0.0      0.0         45         0.002          0.001
``u_coh_accum.u_energy_gate``       ``clk``               248        3.3      3.3         40         0.017          0.077
``u_spec_product.u_combine_gate``   ``clk``               200        6.5      6.5         36         0.034          0.158
``u_twiddle_rom.u_table_gate``      ``clk`` (gated)       189       82.3     96.6         46         0.305          0.998
``u_bank_xbar.u_write_gate``        ``clk``               160       81.7     81.7         27         0.284          1.231
``u_fft_butterfly.u_combine_gate``  ``clk`` (gated)       146       75.2     88.1         23         0.258          0.859
``u_fft_butterfly.u_layer_gate``    ``clk`` (gated)       136       81.7     95.8         23         0.182          0.883
``u_fft_butterfly.u_sum_gate``      ``clk`` (gated)       136       81.7     95.8         23         0.177          0.882
``u_seg_sched.u_load_gate``         ``clk``               136        9.8      9.8         38         0.032          0.104
``u_smp_writer.u_stage_gate``       ``clk``               136        0.8      0.8         28         0.004          0.066
``u_smp_writer.u_shift_gate``       ``clk``               133        6.5      6.5         33         0.024          0.104
``u_bank_xbar.u_out_gate``          ``clk`` (gated)       130       81.7     95.8         21         0.288          0.952
``u_bank_xbar.u_legs_gate``         ``clk`` (gated)       128       81.7     95.8         20         0.163          0.798
``u_fft_butterfly.u_output_gate``   ``clk`` (gated)       128       81.7     95.8         20         0.218          1.082
``u_fft_butterfly.u_scale_gate``    ``clk`` (gated)       128       81.7     95.8         21         0.208          0.862
``u_fft_ctrl.u_tag_gate``           ``clk`` (gated)       110       85.2     99.9         19         0.145          0.515
``u_coh_accum.u_b_gate``            ``clk``                82        6.5      6.5         17         0.014          0.057
``u_code_gen.u_state_gate``         ``clk``                75        1.6      1.6         20         0.004          0.012
``u_seg_sched.u_port_gate``         ``clk``                73       13.1     13.1         14         0.037          0.078
``u_ncoh_accum.u_store_gate``       ``clk``                72        1.6      1.6         12         0.005          0.019
``u_coh_accum.u_read_gate``         ``clk``                64        3.3      3.3         15         0.008          0.021
``u_seg_sched.u_capture_gate``      ``clk``                64        8.2      8.2         11         0.011          0.056
``u_smp_writer.u_capture_gate``     ``clk``                64        3.3      3.3         11         0.005          0.019
``u_spec_product.u_spectrum_gate``  ``clk``                64        6.5      6.5         11         0.015          0.046
``u_seg_sched.u_scan_gate``         ``clk``                60        0.0      0.0         11         0.002          0.011
``u_engine_gate``                   ``clk``                50       85.3     85.3         20         0.170          0.221
``u_coh_accum.u_partial_gate``      ``clk``                48        1.6      1.6         13         0.005          0.006
``u_ncoh_accum.u_old_gate``         ``clk``                48        1.6      1.6         10         0.005          0.019
``u_seg_sched.u_sample_gate``       ``clk``                47        6.6      6.6          8         0.006          0.021
``u_ahb_regs.u_config_gate``        ``hclk``               46        0.0      0.0          7         0.001          0.000
``u_cfg_cdc.u_config_gate``         ``clk``                46        0.0      0.0          7         0.002          0.000
``u_peak_sorter.u_report_gate``     ``clk``                41        0.0      0.0         13         0.002          0.001
``u_peak_sorter.u_control_gate``    ``clk``                40        0.0      0.0         10         0.002          0.003
``u_bank_xbar.u_address_gate``      ``clk`` (gated)        34       81.7     95.8          6         0.066          0.195
``u_cfg_cdc.u_perf_gate``           ``hclk``               26        0.0      0.0          5         0.001          0.000
``u_seg_sched.u_perf_gate``         ``clk``                26        0.0      0.0          5         0.002          0.000
``u_seg_sched.u_state_gate``        ``clk``                26        0.2      0.2          8         0.002          0.001
``u_seg_sched.u_timer_gate``        ``clk``                26       94.9     94.9          5         0.069          0.132
``u_coh_accum.u_a_gate``            ``clk``                18        6.5      6.5          8         0.004          0.023
``u_ncoh_accum.u_fetch_gate``       ``clk``                16        1.6      1.6          2         0.002          0.019
``u_seg_sched.u_scan_control_gate`` ``clk``                16        0.0      0.0          2         0.002          0.001
``u_coh_accum.u_valid_gate``        ``clk``                12        6.7      6.7          2         0.003          0.006
``u_seg_sched.u_code_gate``         ``clk``                 9        3.3      3.3          2         0.002          0.002
all 45 gates                                            4,437                40.9        830         3.355         12.782
=================================== =============== ========= ========== ======== ========== ============= ==============

The open share of the last row is the mean over the registers behind the
gates.

The registers of each unit that no gate covers are listed below. Data toggles
are the mean output transitions of those registers per clock cycle.

=================== ========= ===== ======= ============= ============
Unit                Registers Gated Ungated Ungated power Data toggles
=================== ========= ===== ======= ============= ============
``u_cfg_cdc``             100    72      28         0.108        0.000
``u_ncoh_accum``          142   136       6         0.032        0.000
``u_smp_writer``          339   333       6         0.029        0.016
``u_ahb_regs``             58    46      12         0.026        0.024
``u_bank_xbar``           464   460       4         0.020        0.006
``u_seg_sched``           487   483       4         0.019        0.001
``u_spec_product``        650   648       2         0.010        0.001
``u_rst_sync_clk``          2     0       2         0.010        0.000
``u_rst_sync_hclk``         2     0       2         0.004        0.000
``u_code_gen``             75    75       0         0.000          n/a
``u_coh_accum``           472   472       0         0.000          n/a
``u_fft_butterfly``     1,029 1,029       0         0.000          n/a
``u_fft_ctrl``            139   139       0         0.000          n/a
``u_peak_sorter``         353   353       0         0.000          n/a
``u_twiddle_rom``         191   191       0         0.000          n/a
all                     4,503 4,437      66         0.259        0.006
=================== ========= ===== ======= ============= ============

3.6 SRAMs
---------

Each SRAM port is listed below with the share of time that its memory enable
is high, the number of enable windows in the workload and their mean length in
clock cycles. The SRAM clock pins see 100.0% of their clock's pulses or more.

===================== =================================== ====== ======== ======= =========== =====
Instance              Macro                               Enable High (%) Windows Cycles each Total
===================== =================================== ====== ======== ======= =========== =====
``u_bank1.u_mem``     ``RM_IHPSG13_2P_256x32_c2_bm_bist`` A_MEN      81.7      50       256.0 4.809
``u_bank1.u_mem``     ``RM_IHPSG13_2P_256x32_c2_bm_bist`` B_MEN      81.7      50       256.0
``u_bank3.u_mem``     ``RM_IHPSG13_2P_256x32_c2_bm_bist`` A_MEN      81.7      50       256.0 4.806
``u_bank3.u_mem``     ``RM_IHPSG13_2P_256x32_c2_bm_bist`` B_MEN      81.7      50       256.0
``u_bank0.u_mem``     ``RM_IHPSG13_2P_256x32_c2_bm_bist`` A_MEN      81.7      50       256.0 4.805
``u_bank0.u_mem``     ``RM_IHPSG13_2P_256x32_c2_bm_bist`` B_MEN      81.7      50       256.0
``u_bank2.u_mem``     ``RM_IHPSG13_2P_256x32_c2_bm_bist`` A_MEN      81.7      50       256.0 4.805
``u_bank2.u_mem``     ``RM_IHPSG13_2P_256x32_c2_bm_bist`` B_MEN      81.7      50       256.0
``u_spec_ncoh.u_mem`` ``RM_IHPSG13_1P_512x64_c2_bm_bist`` A_MEN      13.1       8       256.0 0.175
``u_coh_hi.u_mem``    ``RM_IHPSG13_2P_512x32_c2_bm_bist`` A_MEN       3.3       2       256.0 0.038
``u_coh_hi.u_mem``    ``RM_IHPSG13_2P_512x32_c2_bm_bist`` B_MEN       6.5       4       256.0
``u_coh_lo.u_mem``    ``RM_IHPSG13_2P_512x32_c2_bm_bist`` A_MEN       3.3       2       256.0 0.038
``u_coh_lo.u_mem``    ``RM_IHPSG13_2P_512x32_c2_bm_bist`` B_MEN       6.5       4       256.0
``u_smp_buf.u_mem``   ``RM_IHPSG13_1P_512x64_c2_bm_bist`` A_MEN       4.9     610         1.3 0.035
===================== =================================== ====== ======== ======= =========== =====

.. end of generated tables

4 Tried and not kept
====================

- Power recovery after the tree at the default leaf aim (0.1155 ns)
  resized 1,005 cells and 865 with a setup repair before it, and recovery
  on the routed database with a margin of 0.85 ns acted too, but sign-off
  then read +0.767 ns, under the 0.8 ns target, on the spectrum memory's
  read path, 0.10 ns less than the flow. The routed margin was raised to
  0.95 ns, and with the leaf aim of 0.140 ns both recoveries were taken
  back whole.
- Removing the 2,984 ``rebuffer`` cells with more than 2 ns of slack made
  the next design repair insert 1,690 buffers again, because most of them
  split nets for the fanout limit of 8.
- A clock-path limit of 0.1818 ns for the tree alone gave a leaf aim of
  exactly 0.140 ns, but the nets from the clock gates to their first
  buffers reached 0.175 ns, over the 0.150 ns limit, on the routed layout.
- Settings of the tree builder for the leaf floor (cluster diameter of 200,
  400 and 1,500 um, skew bounds of 0.06 and 0.12 ns, no timing awareness,
  no insertion delay, ``buf_8`` as tree buffer, a buffer list, no useful
  skew, capacitance derate and load ratio) gave as many tree cells behind
  the gates or more (specification, section 17.7).
- The gate on the SRAM clock branch (candidate 6) was not drawn: its
  estimate of 0.1 mW sustained did not pay for the risk to the SRAM
  advance window.

5 Not checked
=============

Glitch power and the slow and fast corners were not run. The per-change
runs differ in placement as well as in the change, so a difference of about
0.2 mW is within the layout's own variation.
