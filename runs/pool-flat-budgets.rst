.. Made by scripts/budget_table.py from
   flat_budgets_func_slow.csv, flat_budgets_func_fast.csv, flat_budgets_shift_slow.csv, flat_budgets_shift_fast.csv

Mean clock arrival at each lane's registers, and at its ``clk`` pin in
parentheses (ns):

=======  =============  =============  =============  =============
lane     func slow      func fast      shift slow     shift fast
=======  =============  =============  =============  =============
u_lane0  1.670 (0.831)  0.721 (0.369)  1.670 (0.831)  0.721 (0.369)
u_lane1  1.674 (0.835)  0.724 (0.372)  1.674 (0.835)  0.724 (0.372)
u_lane2  1.666 (0.836)  0.740 (0.388)  1.666 (0.836)  0.740 (0.388)
u_lane3  1.670 (0.838)  0.742 (0.389)  1.670 (0.838)  0.742 (0.389)
=======  =============  =============  =============  =============

Functional mode, slow corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +2.369      +1.169     +0.627     +0.433    +1.019      +0.605
u_lane0  wr     +3.054      +1.275     +1.621     +0.591    +1.433      +0.655
u_lane0  blk    +2.458      +1.105     +0.602     +0.472    +0.914      +0.552
u_lane0  rd     +2.484      +1.063     +0.741     +0.458    +1.185      +0.473
u_lane0  done   +3.265      +1.215     +1.578     +0.647    +1.251      +0.459
u_lane0  pkt    +0.851      +1.729     +0.238     +0.968    +0.613      +0.438
u_lane0  scan   +2.349      +1.002     +1.174     +0.594    +0.949      +0.291
u_lane0  rst_n  +3.237      +1.140     +2.034     +0.406    +1.174      +0.706
u_lane1  bin    +2.140      +1.120     +0.380     +0.376    +1.018      +0.586
u_lane1  wr     +2.367      +1.367     +0.717     +0.650    +1.359      +0.654
u_lane1  blk    +2.393      +1.059     +0.542     +0.423    +0.938      +0.574
u_lane1  rd     +2.368      +1.198     +0.583     +0.412    +1.181      +0.486
u_lane1  done   +2.987      +1.049     +1.752     +0.543    +1.215      +0.463
u_lane1  pkt    +1.926      +1.678     +0.898     +1.064    +0.598      +0.472
u_lane1  scan   +2.374      +1.135     +1.173     +0.583    +0.969      +0.295
u_lane1  rst_n  +3.209      +1.170     +1.992     +0.445    +1.186      +0.696
u_lane2  bin    +1.748      +1.437     +0.443     +0.681    +0.883      +0.669
u_lane2  wr     +2.661      +1.270     +1.322     +0.543    +1.340      +0.648
u_lane2  blk    +2.406      +1.119     +1.357     +0.478    +0.827      +0.571
u_lane2  rd     +2.337      +1.088     +0.552     +0.461    +1.115      +0.552
u_lane2  done   +3.465      +1.035     +2.130     +0.511    +1.250      +0.467
u_lane2  pkt    +3.026      +0.968     +2.234     +0.524    +0.787      +0.372
u_lane2  scan   +1.599      +1.423     +0.783     +1.066    +0.781      +0.357
u_lane2  rst_n  +3.010      +1.288     +1.835     +0.574    +1.174      +0.714
u_lane3  bin    +1.625      +1.447     +0.349     +0.682    +0.831      +0.656
u_lane3  wr     +2.180      +1.167     +0.909     +0.536    +1.078      +0.619
u_lane3  blk    +2.306      +1.162     +0.698     +0.524    +0.796      +0.578
u_lane3  rd     +2.556      +1.186     +1.262     +0.487    +1.189      +0.499
u_lane3  done   +3.287      +1.037     +1.799     +0.466    +1.133      +0.464
u_lane3  pkt    +3.004      +0.952     +2.097     +0.535    +0.796      +0.398
u_lane3  scan   +2.034      +1.187     +0.883     +0.844    +0.996      +0.343
u_lane3  rst_n  +3.048      +1.296     +1.857     +0.579    +1.179      +0.705
=======  =====  ==========  =========  =========  ========  ==========  =========

Functional mode, fast corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +4.630      +0.431     +2.201     +0.100    +2.115      +0.205
u_lane0  wr     +4.983      +0.423     +2.650     +0.225    +2.333      +0.189
u_lane0  blk    +4.745      +0.397     +2.273     +0.115    +2.103      +0.187
u_lane0  rd     +4.783      +0.357     +2.312     +0.110    +2.173      +0.132
u_lane0  done   +4.958      +0.403     +2.547     +0.189    +2.210      +0.124
u_lane0  pkt    +4.123      +0.572     +2.149     +0.388    +1.967      +0.117
u_lane0  scan   +3.886      +0.403     +1.947     +0.268    +1.939      +0.100
u_lane0  rst_n  +4.944      +0.427     +2.505     +0.106    +2.424      +0.308
u_lane1  bin    +4.551      +0.417     +2.113     +0.092    +2.115      +0.191
u_lane1  wr     +4.584      +0.440     +2.175     +0.225    +2.309      +0.196
u_lane1  blk    +4.739      +0.371     +2.267     +0.085    +2.117      +0.164
u_lane1  rd     +4.756      +0.425     +2.277     +0.098    +2.171      +0.135
u_lane1  done   +4.892      +0.360     +2.673     +0.222    +2.212      +0.125
u_lane1  pkt    +4.490      +0.546     +2.375     +0.361    +1.962      +0.131
u_lane1  scan   +3.894      +0.444     +1.951     +0.272    +1.940      +0.102
u_lane1  rst_n  +4.946      +0.427     +2.504     +0.108    +2.428      +0.305
u_lane2  bin    +4.424      +0.541     +2.111     +0.211    +2.066      +0.255
u_lane2  wr     +4.810      +0.434     +2.510     +0.231    +2.300      +0.190
u_lane2  blk    +4.701      +0.380     +2.542     +0.094    +2.086      +0.192
u_lane2  rd     +4.723      +0.342     +2.282     +0.085    +2.148      +0.155
u_lane2  done   +5.058      +0.363     +2.757     +0.104    +2.213      +0.125
u_lane2  pkt    +4.859      +0.339     +2.820     +0.113    +2.015      +0.094
u_lane2  scan   +3.567      +0.546     +1.682     +0.425    +1.885      +0.121
u_lane2  rst_n  +4.897      +0.437     +2.477     +0.129    +2.420      +0.308
u_lane3  bin    +4.401      +0.560     +2.169     +0.226    +2.052      +0.258
u_lane3  wr     +4.651      +0.411     +2.349     +0.229    +2.220      +0.182
u_lane3  blk    +4.712      +0.395     +2.329     +0.114    +2.077      +0.168
u_lane3  rd     +4.754      +0.368     +2.446     +0.094    +2.170      +0.138
u_lane3  done   +5.005      +0.343     +2.638     +0.087    +2.214      +0.123
u_lane3  pkt    +4.859      +0.333     +2.763     +0.116    +2.018      +0.102
u_lane3  scan   +3.704      +0.510     +1.722     +0.378    +1.944      +0.121
u_lane3  rst_n  +4.913      +0.439     +2.483     +0.127    +2.423      +0.304
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, slow corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +36.119     +1.169     +13.426    +0.433    +21.969     +0.605
u_lane0  wr     +36.804     +1.275     +14.421    +0.591    +22.383     +0.655
u_lane0  blk    +36.208     +1.105     +13.403    +0.472    +21.864     +0.552
u_lane0  rd     +36.234     +1.063     +13.541    +0.458    +22.135     +0.473
u_lane0  done   +37.015     +1.215     +14.378    +0.647    +22.201     +0.459
u_lane0  pkt    +34.601     +1.729     +13.038    +0.968    +21.563     +0.438
u_lane0  scan   +17.349     +1.002     +2.853     +0.488    +14.270     +0.455
u_lane0  rst_n  +36.987     +1.140     +15.173    +0.406    +21.784     +0.706
u_lane1  bin    +35.890     +1.120     +13.180    +0.376    +21.968     +0.586
u_lane1  wr     +36.117     +1.367     +13.517    +0.650    +22.309     +0.654
u_lane1  blk    +36.143     +1.059     +13.342    +0.423    +21.888     +0.574
u_lane1  rd     +36.118     +1.198     +13.383    +0.412    +22.131     +0.486
u_lane1  done   +36.737     +1.049     +14.552    +0.543    +22.165     +0.463
u_lane1  pkt    +35.676     +1.678     +13.698    +1.064    +21.548     +0.472
u_lane1  scan   +17.374     +1.135     +2.852     +0.583    +14.290     +0.459
u_lane1  rst_n  +36.959     +1.170     +15.132    +0.445    +21.796     +0.696
u_lane2  bin    +35.498     +1.437     +13.243    +0.681    +21.833     +0.669
u_lane2  wr     +36.411     +1.270     +14.122    +0.543    +22.289     +0.648
u_lane2  blk    +36.156     +1.119     +14.157    +0.478    +21.777     +0.571
u_lane2  rd     +36.087     +1.088     +13.351    +0.462    +22.065     +0.552
u_lane2  done   +37.216     +1.035     +14.930    +0.511    +22.200     +0.467
u_lane2  pkt    +36.776     +0.968     +15.034    +0.524    +21.737     +0.372
u_lane2  scan   +16.599     +1.423     +2.462     +0.902    +14.102     +0.521
u_lane2  rst_n  +36.760     +1.288     +14.975    +0.574    +21.784     +0.714
u_lane3  bin    +35.375     +1.447     +13.148    +0.682    +21.781     +0.656
u_lane3  wr     +35.930     +1.167     +13.709    +0.536    +22.028     +0.619
u_lane3  blk    +36.057     +1.162     +13.498    +0.524    +21.746     +0.578
u_lane3  rd     +36.306     +1.186     +14.062    +0.487    +22.139     +0.499
u_lane3  done   +37.037     +1.037     +14.599    +0.467    +22.083     +0.464
u_lane3  pkt    +36.754     +0.952     +14.897    +0.535    +21.746     +0.398
u_lane3  scan   +17.034     +1.187     +2.562     +0.680    +14.317     +0.507
u_lane3  rst_n  +36.798     +1.296     +14.997    +0.579    +21.789     +0.705
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, fast corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +38.380     +0.431     +15.001    +0.100    +23.065     +0.205
u_lane0  wr     +38.733     +0.423     +15.450    +0.225    +23.283     +0.189
u_lane0  blk    +38.495     +0.397     +15.073    +0.115    +23.053     +0.187
u_lane0  rd     +38.533     +0.357     +15.112    +0.110    +23.123     +0.132
u_lane0  done   +38.708     +0.403     +15.347    +0.189    +23.160     +0.124
u_lane0  pkt    +37.873     +0.572     +14.949    +0.388    +22.917     +0.117
u_lane0  scan   +18.886     +0.403     +3.626     +0.121    +15.260     +0.203
u_lane0  rst_n  +38.694     +0.427     +15.645    +0.106    +23.034     +0.308
u_lane1  bin    +38.301     +0.417     +14.913    +0.092    +23.065     +0.191
u_lane1  wr     +38.334     +0.440     +14.975    +0.225    +23.259     +0.196
u_lane1  blk    +38.489     +0.371     +15.067    +0.085    +23.067     +0.164
u_lane1  rd     +38.506     +0.425     +15.077    +0.098    +23.121     +0.135
u_lane1  done   +38.642     +0.360     +15.473    +0.222    +23.162     +0.125
u_lane1  pkt    +38.240     +0.546     +15.175    +0.361    +22.912     +0.131
u_lane1  scan   +18.894     +0.444     +3.630     +0.172    +15.262     +0.209
u_lane1  rst_n  +38.696     +0.427     +15.644    +0.108    +23.038     +0.305
u_lane2  bin    +38.174     +0.541     +14.911    +0.211    +23.016     +0.255
u_lane2  wr     +38.560     +0.434     +15.310    +0.231    +23.250     +0.190
u_lane2  blk    +38.451     +0.380     +15.342    +0.094    +23.036     +0.192
u_lane2  rd     +38.473     +0.342     +15.082    +0.085    +23.098     +0.155
u_lane2  done   +38.808     +0.363     +15.557    +0.104    +23.163     +0.125
u_lane2  pkt    +38.610     +0.339     +15.620    +0.113    +22.965     +0.094
u_lane2  scan   +18.567     +0.546     +3.361     +0.261    +15.206     +0.275
u_lane2  rst_n  +38.647     +0.437     +15.616    +0.129    +23.030     +0.308
u_lane3  bin    +38.150     +0.560     +14.969    +0.226    +23.002     +0.258
u_lane3  wr     +38.401     +0.411     +15.149    +0.229    +23.170     +0.182
u_lane3  blk    +38.462     +0.395     +15.129    +0.114    +23.027     +0.168
u_lane3  rd     +38.504     +0.368     +15.246    +0.094    +23.120     +0.138
u_lane3  done   +38.755     +0.343     +15.438    +0.087    +23.164     +0.123
u_lane3  pkt    +38.609     +0.333     +15.563    +0.116    +22.968     +0.102
u_lane3  scan   +18.704     +0.510     +3.401     +0.214    +15.265     +0.247
u_lane3  rst_n  +38.663     +0.439     +15.623    +0.127    +23.033     +0.304
=======  =====  ==========  =========  =========  ========  ==========  =========

Worst margin of each side over the four lanes and the four runs (ns):

=====  =====  ========  ====================================  =========  =================================
group  check  top side  where                                 lane side  where
=====  =====  ========  ====================================  =========  =================================
bin    setup  +0.349    u_lane3/bin_magnitude[20], func slow  +0.831     u_lane3/bin_valid, func slow
bin    hold   +0.092    u_lane1/bin_sf[1], func fast          +0.191     u_lane1/bin_ready, func fast
wr     setup  +0.717    u_lane1/wr_ready, func slow           +1.078     u_lane3/wr_valid, func slow
wr     hold   +0.225    u_lane0/wr_data[19], func fast        +0.182     u_lane3/wr_data[3], func fast
blk    setup  +0.542    u_lane1/blk_context[2], func slow     +0.796     u_lane3/blk_valid, func slow
blk    hold   +0.085    u_lane1/blk_state[45], func fast      +0.164     u_lane1/blk_ready, func fast
rd     setup  +0.552    u_lane2/rd_data[61], func slow        +1.115     u_lane2/rd_ready, func slow
rd     hold   +0.085    u_lane2/rd_data[18], func fast        +0.132     u_lane0/rd_row[2], func fast
done   setup  +1.578    u_lane0/done_valid, func slow         +1.133     u_lane3/done_state[53], func slow
done   hold   +0.087    u_lane3/done_ready, func fast         +0.123     u_lane3/done_state[37], func fast
pkt    setup  +0.238    u_lane0/pkt_ready, func slow          +0.598     u_lane1/pkt_ready, func slow
pkt    hold   +0.113    u_lane2/pkt_ready, func fast          +0.094     u_lane2/pkt_data[13], func fast
scan   setup  +0.783    u_lane2/scan_out[2], func slow        +0.781     u_lane2/scan_out[0], func slow
scan   hold   +0.121    u_lane0/scan_in[2], shift fast        +0.100     u_lane0/scan_in[1], func fast
rst_n  setup  +1.835    u_lane2/rst_n, func slow              +1.174     u_lane0/rst_n, func slow
rst_n  hold   +0.106    u_lane0/rst_n, func fast              +0.304     u_lane3/rst_n, func fast
=====  =====  ========  ====================================  =========  =================================
