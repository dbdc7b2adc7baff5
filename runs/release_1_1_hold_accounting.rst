Hold accounting of the release 1.1 ECO
======================================

Hold buffers by path class
--------------------------

The hold buffers were inserted once, so the inserted area is the same at every corner. A buffer
is needed at a corner where the hold slack through it, less its own delay there, is below zero
in either mode. Shares are of 6119.4 um2 of standard-cell area, against a limit of 10%.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - inserted (um2)
     - share
     - needed at SS (um2)
     - needed at TT (um2)
     - needed at FF (um2)
   * - macros
     - 1
     - 0.1
     - 0.00%
     - 0.0 (0.00%)
     - 0.0 (0.00%)
     - 0.1 (0.00%)
   * - crossings
     - 0
     - 0.0
     - 0.00%
     - 0.0 (0.00%)
     - 0.0 (0.00%)
     - 0.0 (0.00%)
   * - scan
     - 1780
     - 181.7
     - 2.97%
     - 8.7 (0.14%)
     - 18.1 (0.30%)
     - 37.9 (0.62%)
   * - ports
     - 212
     - 21.6
     - 0.35%
     - 20.5 (0.34%)
     - 21.3 (0.35%)
     - 21.4 (0.35%)
   * - other
     - 655
     - 66.8
     - 1.09%
     - 0.7 (0.01%)
     - 18.2 (0.30%)
     - 52.6 (0.86%)
   * - total
     - 2648
     - 270.3
     - 4.42%
     - 29.9 (0.49%)
     - 57.6 (0.94%)
     - 112.0 (1.83%)

Worst hold slack
----------------

.. list-table::
   :header-rows: 1

   * - clock group
     - mode
     - corner
     - slack (ps)
     - endpoint
   * - ``clk_core``
     - func
     - SS
     - 25.9
     - ``u_tx_fifo.write_pointer[1]$_SDFF_PN0_/SI``
   * - ``clk_core``
     - func
     - TT
     - 14.9
     - ``u_tx_fifo.write_pointer[1]$_SDFF_PN0_/SI``
   * - ``clk_core``
     - func
     - FF
     - 7.1
     - ``u_core.u_evaluator.stage4[81]$_DFF_P_/D``
   * - ``clk_cfg``
     - func
     - SS
     - 34.4
     - ``s_axi_rdata[1]$_DFFE_PP_/SI``
   * - ``clk_cfg``
     - func
     - TT
     - 18.0
     - ``s_axi_rdata[1]$_DFFE_PP_/SI``
   * - ``clk_cfg``
     - func
     - FF
     - 10.6
     - ``s_axi_rdata[1]$_DFFE_PP_/SI``
   * - ``clk_pcs``
     - func
     - SS
     - 31.8
     - ``rx_fifo_write_data[97]$_DFF_P_/SI``
   * - ``clk_pcs``
     - func
     - TT
     - 17.3
     - ``u_tx_fifo.skid_data[76]$_DFFE_PP_/SI``
   * - ``clk_pcs``
     - func
     - FF
     - 6.2
     - ``u_rx_fifo.u_regfile.g_slice[0].u_regfile/wdata_in[54]``
   * - ``clk_scan``
     - shift
     - SS
     - 14.5
     - ``tx_data[100]$_DFFE_PP_/SI``
   * - ``clk_scan``
     - shift
     - TT
     - 14.9
     - ``tx_data[100]$_DFFE_PP_/SI``
   * - ``clk_scan``
     - shift
     - FF
     - 6.2
     - ``u_rx_fifo.u_regfile.g_slice[0].u_regfile/wdata_in[54]``
