V1: the release build
=====================

V1 is ``make signoff THREADS=11 SIGNOFF_RECORD=--record`` on a clean clone of 8fa99f1 with an empty build folder, the build that release 1.0 names.
8fa99f1 is R2's flow with the ECO stage off by default (``ECO_STAGE=0``), so V1 was meant to repeat R2 from the committed files alone.

It did not repeat R2
--------------------

Synthesis read the same inputs (the synthesis stamp is R2's) and wrote a netlist with the same cell count, 98,671, but not the same text.
354 of its 624,499 lines differ, all in which name a merged net keeps (``u_fetch1.short_taken[7]`` in R2, ``u_fetch4.short_taken[7]`` in V1).
Every later stage therefore started from a different floorplan stamp, and the placement came out differently (WNS -12.3 ps against R1's -15.3 ps).
The cause inside synthesis was not looked into in this run.
Run Y1 later found it in the threaded abc and opt passes and in state that the elaboration leaves in the process, and the synthesis script of dc29be7 repeats exactly (runs/y1_k1_k2_repeatable_synthesis_and_repairs.rst).
Release 1.0 was built with the old script, so a clean rebuild of 8fa99f1 can still differ from V1's figures.

.. list-table::
   :header-rows: 1

   * - stage (stage log lines)
     - V1
     - R2
   * - synthesis
     - 98,671 cells, 105 s
     - 98,671 cells (R1)
   * - placement
     - WNS -12.3 ps, TNS -384.3 ps
     - -15.3 ps, -245.5 ps (R1)
   * - leaf buffers moved to their registers' middle
     - 258 of 1,886 (94.9 um away at most)
     - 257 of 1,890 (94.8 um)
   * - tree repair on placement parasitics
     - setup -115.4 ps, hold +9.6 ps at SS and +1.8 ps at FF
     - see r1_r2_leaf_buffers.rst
   * - global route, before its repairs
     - -230.1 ps, TNS -118.0 ns; hold -68.5 ps at FF
     - -313.7 ps, -183.6 ns
   * - setup repair's last line
     - -68.9 ps over 33 endpoints, ``u_fetch4.u_gate_skid.u_icg_part5/ENA``
     - -55.4 ps over 340
   * - hold repair
     - 1,716 buffers on 1,133 endpoints
     - 561 buffers on 1,174 endpoints
   * - after the repairs and the route of the changed nets (4,029 s)
     - -69.8 ps, TNS -2.2 ns; hold +10.4 ps at SS, -0.5 ps at FF
     - -56.1 ps, TNS -1.4 ns; -4.8 ps at FF
   * - detailed route (10,770 s)
     - 0 violations after 8 passes, peak 45.9 GB
     - 0 after 8 passes, peak 44.9 GB
   * - final report
     - setup -132.0 ps, TNS -29.6 ns; hold -18.9 ps at FF
     - -85.3 ps; -16.6 ps

The hold repair at global route put in three times R2's buffers on fewer endpoints, and its legalisation cost setup, as in R1 (880 buffers, 65 ps).
Routing then took V1 from -69.8 ps to -132.0 ps, a loss of 62 ps against R2's 29 ps, which fits the estimate's error on long nets measured in G1 (g1_estimate_correlation.rst).
V1's worst path runs from the synchronous core reset register ``u_core_reset.rst_reg`` through its buffer tree to the store control's counters, a class that R2 also showed at -81 ps.

Sign-off
--------

``signoff run`` ended SIGNOFF OPEN with 25 checks passed and slack, clocks and electrical open, each under its pending row (runs/signoff.csv)::

    fail setup/func/SS : -0.13203 ns (at least 0), u_core_reset.rst_reg/QN to u_store_control.gen_counter[5].count_q[19]_reg/D; 1400 of 44862 endpoints miss, by 29.56 ns in all
    fail output_setup/func/SS : -0.014102 ns (at least 0), u_fetch5.out_data[137]_reg/QN to cluster5_rsp_line[137]; 14 of 1807 endpoints miss, by 0.07587 ns in all
    fail hold/func/FF : -0.018943 ns (at least 0), u_fetch6.g_buffer[1].data[237]_reg/QN to u_fetch6.out_data[237]_reg/D; 173 of 43834 endpoints miss, by 1.007 ns in all
    fail port_skew/func/SS/clk : 0.06448 ns (at most 0.04715), u_fetch4.g_line_select[10].fill_shown_reg/CLK at 0.588, mean 0.5235; 103 of 3612 port registers over
    fail slew/func/TT : 119.85 ps (at most 60), u_fetch4.skid_thread[0]_reg/CLK; 23 of 20069 pins over
    fail slew/func/SS : 169 pins over; worst u_coalescer.bank_higher[1][1]_reg/D 3.519 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - class (sign-off)
     - V1
     - R2
   * - setup at SS
     - -132.0 ps, 1,400 endpoints
     - -85.3 ps, 1,093
   * - outputs at SS
     - -14.1 ps, 14 endpoints
     - -30.0 ps, 7
   * - hold at FF / TT / SS
     - -18.9 ps (173) / -4.5 ps (1) / met
     - -17.0 ps (151) / -6.9 ps (6) / -0.3 ps (1)
   * - port-register skew at SS
     - 64.5 ps, 103 of 3,612 over
     - 84.8 ps, 86 of 3,613 over
   * - clock slew at TT
     - 23 pins over, worst 119.9 ps
     - 14 pins, 112.4 ps
   * - signal slew at SS
     - 169 pins over, worst 3.519 ns
     - 152 pins, 3.061 ns
   * - static IR drop (estimate)
     - 1.43% VDD, 1.72% VSS
     - 1.55%, 1.82%
   * - power on the workload (estimate)
     - 157.6 mW
     - 157.7 mW
   * - placed standard cells
     - 123,110
     - 123,077

The project's own checks on V1 follow in the README's targets table, each with the step of ``make signoff`` that ran it.
