.. list-table:: 125 MHz grade, ``clk`` at 8.0 ns
   :header-rows: 1

   * - interface
     - base setup (ns)
     - base hold (ns)
     - ECO setup (ns)
     - ECO hold (ns)
   * - sample stream, ``smp_*`` inputs
     - 1.909
     - 0.132
     - 1.108
     - 0.133
   * - sample stream, ``smp_ready``
     - 3.069
     - 0.296
     - 2.270
     - 0.295
   * - moment stream, ``mom_ready``
     - 1.684
     - 0.190
     - 0.572
     - not in the timing facts
   * - moment stream, ``mom_valid``, ``mom_data``, ``mom_last``
     - 2.914
     - 0.203
     - 1.470
     - 0.439
   * - AHB-Lite inputs
     - 9.485
     - 0.131
     - 9.485
     - 0.131
   * - AHB-Lite outputs
     - 7.880
     - 0.190
     - 7.880
     - 0.190
   * - scan inputs
     - 7.255
     - 0.372
     - 7.254
     - 0.372
   * - scan outputs
     - 19.753
     - 0.256
     - 19.752
     - 0.256

.. list-table:: 133 MHz grade, ``clk`` at 7.5 ns
   :header-rows: 1

   * - interface
     - base setup (ns)
     - base hold (ns)
     - ECO setup (ns)
     - ECO hold (ns)
   * - sample stream, ``smp_*`` inputs
     - 1.634
     - 0.132
     - 0.883
     - 0.133
   * - sample stream, ``smp_ready``
     - 2.794
     - 0.296
     - 2.045
     - 0.295
   * - moment stream, ``mom_ready``
     - 1.384
     - 0.190
     - 0.297
     - not in the timing facts
   * - moment stream, ``mom_valid``, ``mom_data``, ``mom_last``
     - 2.614
     - 0.203
     - 1.195
     - 0.439
   * - AHB-Lite inputs
     - 9.485
     - 0.131
     - 9.485
     - 0.131
   * - AHB-Lite outputs
     - 7.880
     - 0.190
     - 7.880
     - 0.190
   * - scan inputs
     - 7.255
     - 0.372
     - 7.254
     - 0.372
   * - scan outputs
     - 19.753
     - 0.256
     - 19.752
     - 0.256
