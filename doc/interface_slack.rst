.. list-table:: 125 MHz grade, ``clk`` at 8.0 ns
   :header-rows: 1

   * - interface
     - base setup (ns)
     - base hold (ns)
     - ECO setup (ns)
     - ECO hold (ns)
   * - sample stream, ``smp_*`` inputs
     - 1.973
     - 0.115
     - 1.171
     - 0.115
   * - sample stream, ``smp_ready``
     - 2.896
     - 0.421
     - 2.097
     - 0.421
   * - moment stream, ``mom_ready``
     - 2.040
     - 0.179
     - 0.896
     - 0.383
   * - moment stream, ``mom_valid``, ``mom_data``, ``mom_last``
     - 3.125
     - 0.177
     - 1.631
     - 0.440
   * - AHB-Lite inputs
     - 9.726
     - 0.114
     - 9.726
     - 0.114
   * - AHB-Lite outputs
     - 7.497
     - 0.185
     - 7.497
     - 0.185
   * - scan inputs
     - 7.321
     - 0.400
     - 7.320
     - 0.401
   * - scan outputs
     - 19.454
     - 0.255
     - 19.453
     - 0.254

.. list-table:: 133 MHz grade, ``clk`` at 7.5 ns
   :header-rows: 1

   * - interface
     - base setup (ns)
     - base hold (ns)
     - ECO setup (ns)
     - ECO hold (ns)
   * - sample stream, ``smp_*`` inputs
     - 1.698
     - 0.115
     - 0.946
     - 0.115
   * - sample stream, ``smp_ready``
     - 2.621
     - 0.421
     - 1.872
     - 0.421
   * - moment stream, ``mom_ready``
     - 1.740
     - 0.179
     - 0.621
     - 0.383
   * - moment stream, ``mom_valid``, ``mom_data``, ``mom_last``
     - 2.825
     - 0.177
     - 1.356
     - 0.440
   * - AHB-Lite inputs
     - 9.726
     - 0.114
     - 9.726
     - 0.114
   * - AHB-Lite outputs
     - 7.497
     - 0.185
     - 7.497
     - 0.185
   * - scan inputs
     - 7.321
     - 0.400
     - 7.320
     - 0.401
   * - scan outputs
     - 19.454
     - 0.255
     - 19.453
     - 0.254
