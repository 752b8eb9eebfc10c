Pin map
=======

The block ``evd`` is 125.982 um wide and 198.990 um tall. This page is generated
from its LEF abstract by ``flow/pin_map.py`` (``make pin-map``), so it follows the routed layout.
Positions are the centre of each pin shape in microns from the block's south-west corner, and
every signal pin reaches 0.300 um into the block from its edge.

West edge, from north to south
------------------------------

.. csv-table::
   :header: "order", "pin", "direction", "layer", "y (um)"

   1, ``in_valid``, input, M6, 195.792
   2, ``in_ready``, output, M6, 194.576
   3, ``in_last``, input, M6, 193.296
   4, ``in_data[63]``, input, M6, 191.312
   5, ``in_data[62]``, input, M6, 190.032
   6, ``in_data[61]``, input, M6, 188.816
   7, ``in_data[60]``, input, M6, 187.536
   8, ``in_data[59]``, input, M6, 185.552
   9, ``in_data[58]``, input, M6, 184.272
   10, ``in_data[57]``, input, M6, 183.056
   11, ``in_data[56]``, input, M6, 181.776
   12, ``in_data[55]``, input, M6, 179.792
   13, ``in_data[54]``, input, M6, 178.512
   14, ``in_data[53]``, input, M6, 177.296
   15, ``in_data[52]``, input, M6, 175.248
   16, ``in_data[51]``, input, M6, 174.032
   17, ``in_data[50]``, input, M6, 172.752
   18, ``in_data[49]``, input, M6, 171.536
   19, ``in_data[48]``, input, M6, 169.552
   20, ``in_data[47]``, input, M6, 168.272
   21, ``in_data[46]``, input, M6, 167.056
   22, ``in_data[45]``, input, M6, 165.776
   23, ``in_data[44]``, input, M6, 163.792
   24, ``in_data[43]``, input, M6, 162.512
   25, ``in_data[42]``, input, M6, 161.296
   26, ``in_data[41]``, input, M6, 160.016
   27, ``in_data[40]``, input, M6, 158.032
   28, ``in_data[39]``, input, M6, 156.752
   29, ``in_data[38]``, input, M6, 155.536
   30, ``in_data[37]``, input, M6, 153.488
   31, ``in_data[36]``, input, M6, 152.272
   32, ``in_data[35]``, input, M6, 150.992
   33, ``in_data[34]``, input, M6, 149.776
   34, ``in_data[33]``, input, M6, 147.728
   35, ``in_data[32]``, input, M6, 146.512
   36, ``in_data[31]``, input, M6, 145.296
   37, ``in_data[30]``, input, M6, 144.016
   38, ``in_data[29]``, input, M6, 142.032
   39, ``in_data[28]``, input, M6, 140.752
   40, ``in_data[27]``, input, M6, 139.536
   41, ``in_data[26]``, input, M6, 138.256
   42, ``in_data[25]``, input, M6, 136.272
   43, ``in_data[24]``, input, M6, 134.992
   44, ``in_data[23]``, input, M6, 133.776
   45, ``in_data[22]``, input, M6, 131.728
   46, ``in_data[21]``, input, M6, 130.512
   47, ``in_data[20]``, input, M6, 129.232
   48, ``in_data[19]``, input, M6, 128.016
   49, ``in_data[18]``, input, M6, 125.968
   50, ``in_data[17]``, input, M6, 124.752
   51, ``in_data[16]``, input, M6, 123.536
   52, ``in_data[15]``, input, M6, 122.256
   53, ``in_data[14]``, input, M6, 120.272
   54, ``in_data[13]``, input, M6, 118.992
   55, ``in_data[12]``, input, M6, 117.776
   56, ``in_data[11]``, input, M6, 115.728
   57, ``in_data[10]``, input, M6, 114.512
   58, ``in_data[9]``, input, M6, 113.232
   59, ``in_data[8]``, input, M6, 112.016
   60, ``in_data[7]``, input, M4, 109.932
   61, ``in_data[6]``, input, M4, 108.732
   62, ``in_data[5]``, input, M4, 107.436
   63, ``in_data[4]``, input, M4, 106.236
   64, ``in_data[3]``, input, M4, 104.172
   65, ``in_data[2]``, input, M4, 102.972
   66, ``in_data[1]``, input, M4, 101.676
   67, ``in_data[0]``, input, M4, 100.476
   68, ``out_valid``, output, M4, 98.412
   69, ``out_ready``, input, M4, 97.212
   70, ``out_last``, output, M4, 95.916
   71, ``out_data[63]``, output, M4, 93.948
   72, ``out_data[62]``, output, M4, 92.652
   73, ``out_data[61]``, output, M4, 91.452
   74, ``out_data[60]``, output, M4, 90.156
   75, ``out_data[59]``, output, M4, 88.188
   76, ``out_data[58]``, output, M6, 86.928
   77, ``out_data[57]``, output, M6, 85.712
   78, ``out_data[56]``, output, M6, 84.496
   79, ``out_data[55]``, output, M6, 82.448
   80, ``out_data[54]``, output, M6, 81.232
   81, ``out_data[53]``, output, M6, 79.952
   82, ``out_data[52]``, output, M6, 77.968
   83, ``out_data[51]``, output, M6, 76.688
   84, ``out_data[50]``, output, M6, 75.472
   85, ``out_data[49]``, output, M6, 74.256
   86, ``out_data[48]``, output, M6, 72.208
   87, ``out_data[47]``, output, M6, 70.992
   88, ``out_data[46]``, output, M6, 69.712
   89, ``out_data[45]``, output, M6, 68.496
   90, ``out_data[44]``, output, M6, 66.448
   91, ``out_data[43]``, output, M6, 65.232
   92, ``out_data[42]``, output, M6, 63.952
   93, ``out_data[41]``, output, M6, 62.736
   94, ``out_data[40]``, output, M6, 60.752
   95, ``out_data[39]``, output, M6, 59.472
   96, ``out_data[38]``, output, M6, 58.256
   97, ``out_data[37]``, output, M6, 56.208
   98, ``out_data[36]``, output, M6, 54.992
   99, ``out_data[35]``, output, M6, 53.712
   100, ``out_data[34]``, output, M6, 52.496
   101, ``out_data[33]``, output, M6, 50.448
   102, ``out_data[32]``, output, M6, 49.232
   103, ``out_data[31]``, output, M6, 48.016
   104, ``out_data[30]``, output, M6, 46.736
   105, ``out_data[29]``, output, M6, 44.752
   106, ``out_data[28]``, output, M6, 43.472
   107, ``out_data[27]``, output, M6, 42.256
   108, ``out_data[26]``, output, M6, 40.208
   109, ``out_data[25]``, output, M6, 38.992
   110, ``out_data[24]``, output, M6, 37.776
   111, ``out_data[23]``, output, M6, 36.496
   112, ``out_data[22]``, output, M6, 34.512
   113, ``out_data[21]``, output, M6, 33.232
   114, ``out_data[20]``, output, M6, 32.016
   115, ``out_data[19]``, output, M6, 30.736
   116, ``out_data[18]``, output, M6, 28.752
   117, ``out_data[17]``, output, M6, 27.472
   118, ``out_data[16]``, output, M6, 26.256
   119, ``out_data[15]``, output, M6, 25.040
   120, ``out_data[14]``, output, M6, 22.992
   121, ``out_data[13]``, output, M6, 21.776
   122, ``out_data[12]``, output, M6, 20.496
   123, ``out_data[11]``, output, M6, 18.512
   124, ``out_data[10]``, output, M6, 17.232
   125, ``out_data[9]``, output, M6, 16.016
   126, ``out_data[8]``, output, M6, 14.800
   127, ``out_data[7]``, output, M6, 12.752
   128, ``out_data[6]``, output, M6, 11.536
   129, ``out_data[5]``, output, M6, 10.256
   130, ``out_data[4]``, output, M6, 9.040
   131, ``out_data[3]``, output, M6, 6.992
   132, ``out_data[2]``, output, M6, 5.776
   133, ``out_data[1]``, output, M6, 4.496
   134, ``out_data[0]``, output, M6, 3.280

South edge, from west to east
-----------------------------

.. csv-table::
   :header: "order", "pin", "direction", "layer", "x (um)"

   1, ``scan_en``, input, M5, 20.892
   2, ``test_mode``, input, M5, 22.140
   3, ``scan_in[0]``, input, M5, 23.388
   4, ``scan_in[1]``, input, M5, 25.020
   5, ``scan_in[2]``, input, M5, 26.268
   6, ``scan_in[3]``, input, M5, 27.516
   7, ``scan_in[4]``, input, M5, 28.764
   8, ``scan_in[5]``, input, M5, 30.396
   9, ``scan_in[6]``, input, M5, 31.644
   10, ``scan_in[7]``, input, M5, 32.892
   11, ``scan_in[8]``, input, M5, 34.140
   12, ``scan_in[9]``, input, M5, 35.772
   13, ``scan_in[10]``, input, M5, 37.020
   14, ``scan_in[11]``, input, M5, 38.316
   15, ``scan_in[12]``, input, M5, 39.564
   16, ``scan_in[13]``, input, M5, 41.196
   17, ``scan_in[14]``, input, M5, 42.444
   18, ``scan_in[15]``, input, M5, 43.692
   19, ``scan_in[16]``, input, M5, 44.940
   20, ``clk``, input, M5, 46.476
   21, ``rst_n``, input, M5, 47.724
   22, ``ring_clk``, input, M5, 48.972
   23, ``ring_rst_n``, input, M5, 50.220
   24, ``ring_in_valid``, input, M5, 51.852
   25, ``ring_in_ready``, output, M5, 53.100
   26, ``ring_in_data[15]``, input, M5, 54.348
   27, ``ring_in_data[14]``, input, M5, 55.596
   28, ``ring_in_data[13]``, input, M5, 57.228
   29, ``ring_in_data[12]``, input, M5, 58.476
   30, ``ring_in_data[11]``, input, M5, 59.724
   31, ``ring_in_data[10]``, input, M5, 60.972
   32, ``ring_in_data[9]``, input, M5, 62.604
   33, ``ring_in_data[8]``, input, M5, 63.852
   34, ``ring_in_data[7]``, input, M5, 65.100
   35, ``ring_in_data[6]``, input, M5, 66.348
   36, ``ring_in_data[5]``, input, M5, 67.884
   37, ``ring_in_data[4]``, input, M5, 69.132
   38, ``ring_in_data[3]``, input, M5, 70.380
   39, ``ring_in_data[2]``, input, M5, 71.676
   40, ``ring_in_data[1]``, input, M5, 73.308
   41, ``ring_in_data[0]``, input, M5, 74.556
   42, ``ring_out_valid``, output, M5, 75.804
   43, ``ring_out_ready``, input, M5, 77.052
   44, ``ring_out_data[15]``, output, M5, 78.636
   45, ``ring_out_data[14]``, output, M5, 79.884
   46, ``ring_out_data[13]``, output, M5, 81.132
   47, ``ring_out_data[12]``, output, M5, 82.380
   48, ``ring_out_data[11]``, output, M5, 84.012
   49, ``ring_out_data[10]``, output, M5, 85.260
   50, ``ring_out_data[9]``, output, M5, 86.508
   51, ``ring_out_data[8]``, output, M5, 87.756
   52, ``ring_out_data[7]``, output, M5, 89.292
   53, ``ring_out_data[6]``, output, M5, 90.540
   54, ``ring_out_data[5]``, output, M5, 91.788
   55, ``ring_out_data[4]``, output, M5, 93.036
   56, ``ring_out_data[3]``, output, M5, 94.668
   57, ``ring_out_data[2]``, output, M5, 95.916
   58, ``ring_out_data[1]``, output, M5, 97.164
   59, ``ring_out_data[0]``, output, M5, 98.412
   60, ``scan_out[0]``, output, M5, 99.996
   61, ``scan_out[1]``, output, M5, 101.244
   62, ``scan_out[2]``, output, M5, 102.492
   63, ``scan_out[3]``, output, M5, 103.740
   64, ``scan_out[4]``, output, M5, 105.420
   65, ``scan_out[5]``, output, M5, 106.668
   66, ``scan_out[6]``, output, M5, 107.916
   67, ``scan_out[7]``, output, M5, 109.164
   68, ``scan_out[8]``, output, M5, 110.556
   69, ``scan_out[9]``, output, M5, 111.948
   70, ``scan_out[10]``, output, M5, 113.196
   71, ``scan_out[11]``, output, M5, 114.444
   72, ``scan_out[12]``, output, M5, 115.692
   73, ``scan_out[13]``, output, M5, 117.708
   74, ``scan_out[14]``, output, M5, 118.956
   75, ``scan_out[15]``, output, M5, 120.204
   76, ``scan_out[16]``, output, M5, 121.740

Supply pins
-----------

.. csv-table::
   :header: "pin", "use", "layer", "x from (um)", "x to (um)", "y from (um)", "y to (um)"

   ``VDD``, power, M9, 8.560, 10.160, 2.151, 196.839
   ``VDD``, power, M9, 30.160, 31.760, 2.151, 196.839
   ``VDD``, power, M9, 51.760, 53.360, 2.151, 196.839
   ``VDD``, power, M9, 73.360, 74.960, 2.151, 196.839
   ``VDD``, power, M9, 94.960, 96.560, 2.151, 196.839
   ``VDD``, power, M9, 116.560, 118.160, 2.151, 196.839
   ``VSS``, ground, M9, 5.360, 6.960, 2.151, 196.839
   ``VSS``, ground, M9, 26.960, 28.560, 2.151, 196.839
   ``VSS``, ground, M9, 48.560, 50.160, 2.151, 196.839
   ``VSS``, ground, M9, 70.160, 71.760, 2.151, 196.839
   ``VSS``, ground, M9, 91.760, 93.360, 2.151, 196.839
   ``VSS``, ground, M9, 113.360, 114.960, 2.151, 196.839
