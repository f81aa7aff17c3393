Views with sign-off's clock drive, trial t15
============================================

In the release run r23 the views of both levels failed their OpenSTA comparison: flat timing on the views read the worst hold in func at slow, smp_valid to u_ingress/word_valid, 24.16 ps better than sign-off (runs/release_r23.rst, section Views). The views' SDC gave the clock pins no driving cell, so the views' clocks reached the registers 23 ps earlier than sign-off's, and a sample-port path, whose budget counts from the clk_smp pin and not from the mean arrival, kept that difference.

The change (flow/views/session.tcl, model.tcl, sdc.py, sta_compare.py):

- The timing models are still written without a driving cell on the clock pins, since write_timing_model counts it into every arc.
- The OpenROAD session of each model keeps the clock pins' drives that it leaves out, and sets them again after the model is written, so that the mean arrivals for the views' SDC are measured with the clock pins driven as in sign-off.
- The views' SDC keeps sign-off's set_driving_cell on the clock pins, and sdc.py fails if a clock pin lacks it. Its header now counts the port delays from the clock edge at the input of the clock pin's driving cell.

Trial t15 ran `make views` of the changed scripts in a checkout of its own on r23's base database, extraction and sign-off report (VIEWS_ODB, VIEWS_SPEF_DIR and SIGNOFF_OUT naming r23's build, VIEWS_THREADS=2), from 03:24 to 03:35 UTC on 2026-12-24. The arrivals now equal sign-off's to the fourth digit (clk_smp 2.5169, clk_sys 1.1032, pclk 0.8430 ns at slow; r23's views: 2.4939, 1.0801, 0.8199 ns). The structural check passed ("views check: PASS"), and the comparison:

.. code-block:: text

     mode   corner check   sign-off ns   views ns  diff ps            path
     func   slow   setup      0.033130   0.033130     0.00  judged    u_regs.pipe_mem_req[0]$_DFF_PN0_/Q to u_pipe_0.u_clock_gate.u_cell_clone_389/GATE
     func   slow   hold       0.141674   0.141674     0.00  judged    smp_valid to u_ingress/word_valid$_DFF_PN0_/D
     func   typ    setup      2.097426   2.470551   373.12  reported  u_rst_sys.stage[3]$_DFF_P_/Q to rec_valid
     func   typ    hold       0.167582   0.167582     0.00  reported  u_ingress/word[6]$_DFF_P_/Q to u_hist_2/u_macro/A_DIN[22]
     func   fast   setup      3.075912   3.392439   316.53  reported  scan_in[3] to u_fifo/rec_data[7]$_DFFE_PN0P_/SCD
     func   fast   hold       0.111867   0.111867     0.00  reported  u_regs.mem_wdata_hi[13]$_DFFE_PN0P_/Q to u_cal/u_macro/A_DIN[45]
     shift  slow   setup     14.226451  15.700452  1474.00  reported  rst_sys_n to rec_valid
     shift  slow   hold       0.392445   0.392445     0.00  reported  u_pipe_1.u_bisect/tap_slot[108]$_DFF_PN0_/Q to u_pipe_1.u_bisect/product_slot[111]$_DFF_PN0_/SCD
     shift  typ    setup     16.059426  17.533427  1474.00  reported  rst_sys_n to rec_valid
     shift  typ    hold       0.243154   0.243154     0.00  reported  u_cal_ctrl.bank_coeff_0[147]$_DFFE_PN0P_/Q to u_pipe_0.u_correct/capture_coeff[147]$_DFFE_PN0P_/D
     shift  fast   setup     17.099289  18.086784   987.50  reported  scan_lockup_7_0/Q to u_ingress/word[4]$_DFF_P_/SCD
     shift  fast   hold       0.101009   0.113659    12.65  reported  u_bridge.prdata[1]$_DFFE_PN0P_/Q to prdata[1]
   views sta: PASS, worst setup and hold within 2 ps of sign-off in func:slow, 5 cases reported

The reported cases differ as before, since one delay must hold at every corner; the shift fast hold reads 12.65 ps better in the views (r23: 13.52 ps), on an APB output whose budget counts from the mean arrival. `make views-check-bad` on t15's views (with SIGNOFF_OUT naming r23's report) passed both cases: the abstract without rec_ready failed the structural check ("views check: FAIL suining_tpi.lef lacks port rec_ready"), and the copy with ideal clocks failed the comparison ("views sta: FAIL setup in func at slow: views -0.272704 ns, sign-off 0.033130 ns and 1 more").

Not run: the views of revision 1 with the changed scripts; the next release run writes both levels' views with them. t15's views are a trial's, not the release's.
