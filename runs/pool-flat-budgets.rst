.. Made by scripts/budget_table.py from
   flat_budgets_func_slow.csv, flat_budgets_func_fast.csv, flat_budgets_shift_slow.csv, flat_budgets_shift_fast.csv

Mean clock arrival at each lane's registers, and at its ``clk`` pin in
parentheses (ns):

=======  =============  =============  =============  =============
lane     func slow      func fast      shift slow     shift fast
=======  =============  =============  =============  =============
u_lane0  2.020 (1.046)  0.879 (0.464)  2.020 (1.046)  0.879 (0.464)
u_lane1  2.015 (1.046)  0.875 (0.463)  2.015 (1.046)  0.875 (0.463)
u_lane2  2.021 (1.050)  0.882 (0.467)  2.021 (1.050)  0.882 (0.467)
u_lane3  2.024 (1.053)  0.883 (0.469)  2.024 (1.053)  0.883 (0.469)
=======  =============  =============  =============  =============

Functional mode, slow corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +2.391      +1.083     +0.791     +0.486    +0.997      +0.538
u_lane0  wr     +2.304      +1.484     +0.652     +0.733    +1.335      +0.626
u_lane0  blk    +2.842      +1.025     +1.062     +0.414    +0.777      +0.529
u_lane0  rd     +2.326      +1.277     +0.711     +0.590    +1.037      +0.444
u_lane0  done   +3.007      +1.178     +1.190     +0.553    +1.023      +0.463
u_lane0  pkt    +1.139      +1.664     +0.646     +1.123    +0.492      +0.454
u_lane0  scan   +2.062      +0.534     +1.101     +0.320    +0.961      +0.214
u_lane0  rst_n  +2.745      +1.397     +1.756     +0.637    +0.976      +0.747
u_lane1  bin    +2.525      +1.103     +0.876     +0.482    +0.998      +0.520
u_lane1  wr     +2.563      +1.357     +1.116     +0.760    +1.267      +0.571
u_lane1  blk    +2.567      +1.019     +0.736     +0.405    +0.794      +0.511
u_lane1  rd     +2.645      +1.142     +0.786     +0.483    +1.046      +0.454
u_lane1  done   +2.969      +1.233     +1.455     +0.594    +1.015      +0.473
u_lane1  pkt    +1.679      +1.876     +1.009     +1.034    +0.566      +0.446
u_lane1  scan   +1.890      +0.878     +0.817     +0.575    +0.872      +0.285
u_lane1  rst_n  +2.811      +1.317     +1.829     +0.585    +0.983      +0.731
u_lane2  bin    +2.128      +1.465     +0.515     +0.764    +0.867      +0.506
u_lane2  wr     +2.358      +1.587     +1.006     +0.822    +1.320      +0.646
u_lane2  blk    +2.861      +1.045     +1.480     +0.471    +0.785      +0.505
u_lane2  rd     +2.193      +1.322     +0.918     +0.591    +1.019      +0.485
u_lane2  done   +2.499      +1.233     +1.006     +0.768    +1.027      +0.440
u_lane2  pkt    +2.972      +1.137     +1.530     +0.472    +0.678      +0.376
u_lane2  scan   +1.772      +1.342     +0.922     +0.828    +0.783      +0.342
u_lane2  rst_n  +2.960      +1.247     +1.927     +0.481    +1.017      +0.749
u_lane3  bin    +2.016      +1.637     +0.537     +0.910    +0.830      +0.676
u_lane3  wr     +2.657      +1.554     +1.121     +0.798    +1.410      +0.654
u_lane3  blk    +2.810      +1.091     +1.096     +0.499    +0.813      +0.517
u_lane3  rd     +2.743      +1.134     +1.063     +0.477    +0.994      +0.495
u_lane3  done   +2.353      +1.270     +0.861     +0.730    +1.047      +0.459
u_lane3  pkt    +2.964      +1.143     +1.768     +0.481    +0.687      +0.380
u_lane3  scan   +1.881      +1.122     +0.835     +0.827    +1.046      +0.295
u_lane3  rst_n  +2.760      +1.406     +1.778     +0.623    +0.982      +0.783
=======  =====  ==========  =========  =========  ========  ==========  =========

Functional mode, fast corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +4.624      +0.380     +2.243     +0.116    +2.105      +0.157
u_lane0  wr     +4.601      +0.501     +2.192     +0.271    +2.302      +0.190
u_lane0  blk    +4.843      +0.358     +2.425     +0.099    +2.079      +0.164
u_lane0  rd     +4.763      +0.426     +2.334     +0.128    +2.128      +0.129
u_lane0  done   +4.908      +0.424     +2.452     +0.160    +2.152      +0.134
u_lane0  pkt    +4.203      +0.555     +2.287     +0.399    +1.916      +0.130
u_lane0  scan   +3.801      +0.272     +1.878     +0.207    +1.923      +0.065
u_lane0  rst_n  +4.776      +0.480     +2.420     +0.170    +2.347      +0.300
u_lane1  bin    +4.693      +0.369     +2.301     +0.121    +2.105      +0.150
u_lane1  wr     +4.775      +0.483     +2.374     +0.295    +2.273      +0.172
u_lane1  blk    +4.785      +0.352     +2.311     +0.094    +2.089      +0.213
u_lane1  rd     +4.730      +0.368     +2.265     +0.117    +2.132      +0.132
u_lane1  done   +4.918      +0.418     +2.555     +0.152    +2.149      +0.137
u_lane1  pkt    +4.387      +0.637     +2.399     +0.382    +1.938      +0.127
u_lane1  scan   +3.707      +0.388     +1.739     +0.299    +1.894      +0.084
u_lane1  rst_n  +4.791      +0.455     +2.438     +0.158    +2.351      +0.293
u_lane2  bin    +4.551      +0.534     +2.197     +0.236    +2.070      +0.145
u_lane2  wr     +4.739      +0.551     +2.420     +0.300    +2.296      +0.195
u_lane2  blk    +4.895      +0.335     +2.559     +0.085    +2.092      +0.176
u_lane2  rd     +4.639      +0.436     +2.367     +0.145    +2.127      +0.141
u_lane2  done   +4.784      +0.464     +2.439     +0.217    +2.159      +0.126
u_lane2  pkt    +4.808      +0.402     +2.550     +0.114    +1.977      +0.104
u_lane2  scan   +3.674      +0.492     +1.796     +0.324    +1.867      +0.105
u_lane2  rst_n  +4.855      +0.430     +2.479     +0.117    +2.367      +0.304
u_lane3  bin    +4.547      +0.551     +2.195     +0.241    +2.061      +0.259
u_lane3  wr     +4.811      +0.539     +2.389     +0.313    +2.321      +0.192
u_lane3  blk    +4.884      +0.350     +2.441     +0.103    +2.100      +0.186
u_lane3  rd     +4.808      +0.355     +2.374     +0.101    +2.121      +0.145
u_lane3  done   +4.694      +0.465     +2.356     +0.297    +2.164      +0.129
u_lane3  pkt    +4.810      +0.400     +2.618     +0.112    +1.979      +0.105
u_lane3  scan   +3.718      +0.491     +1.763     +0.331    +1.955      +0.097
u_lane3  rst_n  +4.796      +0.475     +2.442     +0.154    +2.352      +0.317
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, slow corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +36.141     +1.083     +13.591    +0.486    +21.947     +0.538
u_lane0  wr     +36.054     +1.484     +13.452    +0.733    +22.285     +0.626
u_lane0  blk    +36.592     +1.025     +13.862    +0.414    +21.727     +0.529
u_lane0  rd     +36.076     +1.276     +13.511    +0.590    +21.987     +0.444
u_lane0  done   +36.757     +1.178     +13.990    +0.553    +21.973     +0.463
u_lane0  pkt    +34.889     +1.664     +13.446    +1.123    +21.442     +0.454
u_lane0  scan   +17.062     +0.534     +2.780     +0.156    +14.282     +0.378
u_lane0  rst_n  +36.495     +1.398     +14.896    +0.637    +21.586     +0.747
u_lane1  bin    +36.275     +1.103     +13.677    +0.482    +21.948     +0.520
u_lane1  wr     +36.313     +1.356     +13.916    +0.760    +22.217     +0.571
u_lane1  blk    +36.317     +1.019     +13.536    +0.405    +21.744     +0.511
u_lane1  rd     +36.395     +1.142     +13.586    +0.483    +21.996     +0.454
u_lane1  done   +36.719     +1.233     +14.255    +0.594    +21.965     +0.473
u_lane1  pkt    +35.429     +1.876     +13.809    +1.034    +21.516     +0.446
u_lane1  scan   +16.890     +0.878     +2.496     +0.411    +14.193     +0.449
u_lane1  rst_n  +36.561     +1.317     +14.969    +0.585    +21.593     +0.731
u_lane2  bin    +35.878     +1.465     +13.316    +0.765    +21.817     +0.506
u_lane2  wr     +36.108     +1.587     +13.806    +0.822    +22.270     +0.646
u_lane2  blk    +36.611     +1.045     +14.281    +0.471    +21.735     +0.505
u_lane2  rd     +35.943     +1.322     +13.718    +0.591    +21.969     +0.485
u_lane2  done   +36.249     +1.233     +13.806    +0.768    +21.977     +0.440
u_lane2  pkt    +36.722     +1.137     +14.330    +0.472    +21.628     +0.376
u_lane2  scan   +16.772     +1.342     +2.601     +0.823    +14.104     +0.506
u_lane2  rst_n  +36.710     +1.247     +15.067    +0.481    +21.627     +0.749
u_lane3  bin    +35.766     +1.637     +13.337    +0.910    +21.780     +0.676
u_lane3  wr     +36.407     +1.554     +13.921    +0.798    +22.361     +0.654
u_lane3  blk    +36.560     +1.091     +13.896    +0.499    +21.763     +0.517
u_lane3  rd     +36.493     +1.134     +13.863    +0.477    +21.944     +0.495
u_lane3  done   +36.103     +1.270     +13.661    +0.730    +21.997     +0.459
u_lane3  pkt    +36.714     +1.143     +14.568    +0.481    +21.637     +0.380
u_lane3  scan   +16.881     +1.122     +2.514     +0.663    +14.367     +0.459
u_lane3  rst_n  +36.510     +1.406     +14.918    +0.623    +21.592     +0.783
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, fast corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +38.374     +0.380     +15.043    +0.116    +23.055     +0.157
u_lane0  wr     +38.351     +0.501     +14.992    +0.271    +23.252     +0.190
u_lane0  blk    +38.593     +0.358     +15.225    +0.099    +23.029     +0.164
u_lane0  rd     +38.514     +0.426     +15.134    +0.128    +23.078     +0.129
u_lane0  done   +38.658     +0.424     +15.252    +0.160    +23.102     +0.134
u_lane0  pkt    +37.953     +0.555     +15.087    +0.399    +22.866     +0.130
u_lane0  scan   +18.801     +0.272     +3.557     +0.043    +15.244     +0.229
u_lane0  rst_n  +38.526     +0.480     +15.560    +0.170    +22.957     +0.300
u_lane1  bin    +38.443     +0.369     +15.101    +0.121    +23.055     +0.150
u_lane1  wr     +38.525     +0.483     +15.174    +0.295    +23.223     +0.172
u_lane1  blk    +38.535     +0.352     +15.111    +0.094    +23.039     +0.213
u_lane1  rd     +38.480     +0.368     +15.065    +0.117    +23.082     +0.132
u_lane1  done   +38.668     +0.418     +15.355    +0.152    +23.099     +0.137
u_lane1  pkt    +38.137     +0.637     +15.199    +0.382    +22.888     +0.127
u_lane1  scan   +18.707     +0.388     +3.418     +0.135    +15.215     +0.215
u_lane1  rst_n  +38.541     +0.455     +15.578    +0.158    +22.961     +0.293
u_lane2  bin    +38.301     +0.534     +14.997    +0.236    +23.020     +0.145
u_lane2  wr     +38.489     +0.551     +15.220    +0.300    +23.246     +0.195
u_lane2  blk    +38.645     +0.335     +15.359    +0.085    +23.042     +0.176
u_lane2  rd     +38.389     +0.437     +15.167    +0.145    +23.077     +0.141
u_lane2  done   +38.534     +0.464     +15.239    +0.217    +23.109     +0.126
u_lane2  pkt    +38.558     +0.402     +15.350    +0.114    +22.927     +0.104
u_lane2  scan   +18.674     +0.492     +3.475     +0.287    +15.188     +0.168
u_lane2  rst_n  +38.605     +0.430     +15.619    +0.117    +22.977     +0.304
u_lane3  bin    +38.297     +0.551     +14.995    +0.241    +23.011     +0.259
u_lane3  wr     +38.561     +0.539     +15.189    +0.313    +23.271     +0.192
u_lane3  blk    +38.634     +0.350     +15.241    +0.103    +23.050     +0.186
u_lane3  rd     +38.558     +0.355     +15.174    +0.101    +23.071     +0.145
u_lane3  done   +38.444     +0.465     +15.156    +0.297    +23.114     +0.129
u_lane3  pkt    +38.560     +0.400     +15.418    +0.112    +22.929     +0.105
u_lane3  scan   +18.718     +0.491     +3.442     +0.249    +15.276     +0.160
u_lane3  rst_n  +38.546     +0.475     +15.582    +0.154    +22.962     +0.317
=======  =====  ==========  =========  =========  ========  ==========  =========

Worst margin of each side over the four lanes and the four runs (ns):

=====  =====  ========  ===================================  =========  =================================
group  check  top side  where                                lane side  where
=====  =====  ========  ===================================  =========  =================================
bin    setup  +0.515    u_lane2/bin_magnitude[8], func slow  +0.830     u_lane3/bin_valid, func slow
bin    hold   +0.116    u_lane0/bin_magnitude[8], func fast  +0.145     u_lane2/bin_ready, func fast
wr     setup  +0.652    u_lane0/wr_ready, func slow          +1.267     u_lane1/wr_valid, func slow
wr     hold   +0.271    u_lane0/wr_data[20], func fast       +0.172     u_lane1/wr_data[33], func fast
blk    setup  +0.736    u_lane1/blk_context[6], func slow    +0.777     u_lane0/blk_valid, func slow
blk    hold   +0.085    u_lane2/blk_state[37], func fast     +0.164     u_lane0/blk_ready, func fast
rd     setup  +0.711    u_lane0/rd_data[0], func slow        +0.994     u_lane3/rd_ready, func slow
rd     hold   +0.101    u_lane3/rd_data[33], func fast       +0.129     u_lane0/rd_row[2], func fast
done   setup  +0.861    u_lane3/done_context[2], func slow   +1.015     u_lane1/done_ready, func slow
done   hold   +0.152    u_lane1/done_ready, func fast        +0.126     u_lane2/done_state[53], func fast
pkt    setup  +0.646    u_lane0/pkt_ready, func slow         +0.492     u_lane0/pkt_ready, func slow
pkt    hold   +0.112    u_lane3/pkt_ready, func fast         +0.104     u_lane2/pkt_data[22], func fast
scan   setup  +0.817    u_lane1/scan_out[2], func slow       +0.783     u_lane2/scan_out[0], func slow
scan   hold   +0.043    u_lane0/scan_in[1], shift fast       +0.065     u_lane0/scan_in[1], func fast
rst_n  setup  +1.756    u_lane0/rst_n, func slow             +0.976     u_lane0/rst_n, func slow
rst_n  hold   +0.117    u_lane2/rst_n, func fast             +0.293     u_lane1/rst_n, func fast
=====  =====  ========  ===================================  =========  =================================
