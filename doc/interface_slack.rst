.. list-table:: 125 MHz grade, ``clk`` at 8.0 ns
   :header-rows: 1

   * - interface
     - base setup (ns)
     - base hold (ns)
     - ECO setup (ns)
     - ECO hold (ns)
   * - sample stream, ``smp_*`` inputs
     - 1.446
     - 0.202
     - 0.505
     - 0.203
   * - sample stream, ``smp_ready``
     - 3.067
     - 0.267
     - 2.269
     - 0.267
   * - moment stream, ``mom_ready``
     - 1.287
     - 0.307
     - 1.157
     - 0.152
   * - moment stream, ``mom_valid``, ``mom_data``, ``mom_last``
     - 3.234
     - 0.210
     - 1.669
     - 0.428
   * - AHB-Lite inputs
     - 9.683
     - 0.132
     - 9.683
     - 0.132
   * - AHB-Lite outputs
     - 7.412
     - 0.182
     - 7.412
     - 0.182
   * - scan inputs
     - 7.370
     - 0.360
     - 7.369
     - 0.361
   * - scan outputs
     - 19.655
     - 0.187
     - 19.654
     - 0.187

.. list-table:: 133 MHz grade, ``clk`` at 7.5 ns
   :header-rows: 1

   * - interface
     - base setup (ns)
     - base hold (ns)
     - ECO setup (ns)
     - ECO hold (ns)
   * - sample stream, ``smp_*`` inputs
     - 1.171
     - 0.202
     - 0.280
     - 0.203
   * - sample stream, ``smp_ready``
     - 2.792
     - 0.267
     - 2.044
     - 0.267
   * - moment stream, ``mom_ready``
     - 0.987
     - 0.307
     - 0.882
     - 0.152
   * - moment stream, ``mom_valid``, ``mom_data``, ``mom_last``
     - 2.934
     - 0.210
     - 1.394
     - 0.428
   * - AHB-Lite inputs
     - 9.683
     - 0.132
     - 9.683
     - 0.132
   * - AHB-Lite outputs
     - 7.412
     - 0.182
     - 7.412
     - 0.182
   * - scan inputs
     - 7.370
     - 0.360
     - 7.369
     - 0.361
   * - scan outputs
     - 19.655
     - 0.187
     - 19.654
     - 0.187
