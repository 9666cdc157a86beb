.. Made by scripts/budget_table.py from
   flat_budgets_func_slow.csv, flat_budgets_func_fast.csv, flat_budgets_shift_slow.csv, flat_budgets_shift_fast.csv

Mean clock arrival at each lane's registers, and at its ``clk`` pin in
parentheses (ns):

=======  =============  =============  =============  =============
lane     func slow      func fast      shift slow     shift fast
=======  =============  =============  =============  =============
u_lane0  1.968 (0.998)  0.883 (0.468)  1.968 (0.998)  0.883 (0.468)
u_lane1  1.996 (1.026)  0.909 (0.493)  1.996 (1.026)  0.909 (0.493)
u_lane2  1.936 (0.963)  0.845 (0.428)  1.936 (0.963)  0.845 (0.428)
u_lane3  1.934 (0.961)  0.843 (0.427)  1.934 (0.961)  0.843 (0.427)
=======  =============  =============  =============  =============

Functional mode, slow corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +2.404      +0.996     -0.764     +0.339    +2.036      +0.526
u_lane0  wr     +0.668      +1.028     -2.012     +0.240    +2.527      +0.679
u_lane0  blk    +2.045      +1.189     -1.009     +0.503    +1.932      +0.635
u_lane0  rd     +3.008      +1.312     -0.218     +0.742    +2.557      +0.420
u_lane0  done   +1.005      +1.111     -1.981     +0.307    +2.628      +0.451
u_lane0  pkt    +1.877      +1.915     -1.162     +1.087    +1.748      +0.344
u_lane0  scan   +1.276      +0.787     -1.021     +0.442    +2.084      +0.276
u_lane0  rst_n  +3.784      +1.224     +2.064     +0.379    +1.719      +0.845
u_lane1  bin    +2.899      +0.957     -0.290     +0.302    +2.048      +0.513
u_lane1  wr     +1.488      +1.339     -1.204     +0.322    +2.034      +0.874
u_lane1  blk    +2.653      +1.075     -0.463     +0.329    +1.845      +0.603
u_lane1  rd     +1.405      +1.118     -1.650     +0.409    +2.692      +0.522
u_lane1  done   +2.398      +0.847     -0.339     +0.253    +2.465      +0.436
u_lane1  pkt    +1.945      +1.351     -0.930     +0.814    +1.768      +0.340
u_lane1  scan   +1.250      +0.803     -0.913     +0.307    +1.853      +0.294
u_lane1  rst_n  +3.850      +1.158     +2.129     +0.318    +1.721      +0.841
u_lane2  bin    +2.156      +1.653     -1.037     +0.848    +1.832      +0.520
u_lane2  wr     +1.309      +1.238     -1.445     +0.434    +2.632      +0.696
u_lane2  blk    +2.374      +1.224     -0.627     +0.580    +1.875      +0.596
u_lane2  rd     +3.028      +1.152     -0.203     +0.635    +2.513      +0.442
u_lane2  done   +0.515      +1.220     -2.565     +0.594    +2.502      +0.472
u_lane2  pkt    +2.273      +1.147     -0.885     +0.379    +1.772      +0.361
u_lane2  scan   +1.054      +1.267     -1.583     +0.601    +2.221      +0.335
u_lane2  rst_n  +3.545      +1.368     +1.878     +0.548    +1.667      +0.819
u_lane3  bin    +2.153      +1.619     -0.774     +0.784    +1.928      +0.724
u_lane3  wr     +1.314      +1.233     -1.278     +0.140    +2.116      +0.939
u_lane3  blk    +3.080      +1.315     +0.654     +0.544    +1.798      +0.580
u_lane3  rd     +3.168      +1.240     +0.189     +0.535    +2.578      +0.475
u_lane3  done   +0.872      +1.197     -2.199     +0.344    +2.120      +0.447
u_lane3  pkt    +2.882      +1.165     -0.313     +0.504    +1.770      +0.425
u_lane3  scan   +0.999      +1.164     -1.606     +0.424    +2.125      +0.320
u_lane3  rst_n  +3.598      +1.325     +1.926     +0.511    +1.672      +0.814
=======  =====  ==========  =========  =========  ========  ==========  =========

Functional mode, fast corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +5.204      +0.301     +1.499     +0.107    +3.262      +0.160
u_lane0  wr     +4.725      +0.295     +1.178     +0.046    +3.516      +0.200
u_lane0  blk    +5.132      +0.399     +1.430     +0.164    +3.273      +0.198
u_lane0  rd     +5.467      +0.382     +1.717     +0.216    +3.485      +0.113
u_lane0  done   +4.801      +0.307     +1.131     +0.065    +3.508      +0.118
u_lane0  pkt    +5.007      +0.597     +1.330     +0.367    +3.180      +0.086
u_lane0  scan   +2.603      +0.295     -0.384     +0.125    +2.895      +0.091
u_lane0  rst_n  +5.662      +0.468     +2.482     +0.119    +3.180      +0.348
u_lane1  bin    +5.387      +0.305     +1.666     +0.078    +3.263      +0.154
u_lane1  wr     +4.987      +0.403     +1.435     +0.094    +3.376      +0.276
u_lane1  blk    +5.368      +0.303     +1.645     +0.085    +3.246      +0.198
u_lane1  rd     +4.969      +0.351     +1.244     +0.114    +3.522      +0.141
u_lane1  done   +5.248      +0.274     +1.650     +0.067    +3.479      +0.113
u_lane1  pkt    +5.029      +0.436     +1.405     +0.288    +3.191      +0.082
u_lane1  scan   +2.628      +0.283     -0.371     +0.079    +2.826      +0.097
u_lane1  rst_n  +5.704      +0.424     +2.525     +0.079    +3.179      +0.345
u_lane2  bin    +5.159      +0.503     +1.432     +0.291    +3.193      +0.159
u_lane2  wr     +4.965      +0.401     +1.389     +0.136    +3.545      +0.204
u_lane2  blk    +5.196      +0.449     +1.520     +0.206    +3.247      +0.205
u_lane2  rd     +5.485      +0.314     +1.732     +0.184    +3.463      +0.122
u_lane2  done   +4.617      +0.383     +0.914     +0.187    +3.463      +0.126
u_lane2  pkt    +5.103      +0.355     +1.387     +0.103    +3.187      +0.093
u_lane2  scan   +2.389      +0.361     -0.690     +0.147    +2.932      +0.113
u_lane2  rst_n  +5.585      +0.504     +2.429     +0.174    +3.156      +0.331
u_lane3  bin    +5.183      +0.433     +1.536     +0.177    +3.220      +0.232
u_lane3  wr     +4.828      +0.342     +1.307     +0.002    +3.398      +0.279
u_lane3  blk    +5.454      +0.477     +1.996     +0.186    +3.225      +0.256
u_lane3  rd     +5.541      +0.356     +1.866     +0.134    +3.481      +0.134
u_lane3  done   +4.592      +0.370     +0.893     +0.044    +3.413      +0.124
u_lane3  pkt    +5.341      +0.358     +1.623     +0.150    +3.187      +0.114
u_lane3  scan   +2.398      +0.342     -0.672     +0.115    +2.913      +0.114
u_lane3  rst_n  +5.613      +0.483     +2.455     +0.152    +3.158      +0.331
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, slow corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +35.262     +0.996     +12.376    +0.339    +21.754     +0.526
u_lane0  wr     +33.526     +1.028     +11.128    +0.240    +22.246     +0.679
u_lane0  blk    +34.903     +1.189     +12.131    +0.503    +21.650     +0.635
u_lane0  rd     +35.866     +1.312     +12.922    +0.742    +22.275     +0.420
u_lane0  done   +33.864     +1.111     +11.159    +0.307    +22.346     +0.451
u_lane0  pkt    +34.735     +1.915     +11.978    +1.087    +21.466     +0.344
u_lane0  scan   +17.705     +0.951     -1.021     +0.442    +18.513     +0.440
u_lane0  rst_n  +36.642     +1.224     +15.204    +0.379    +21.437     +0.845
u_lane1  bin    +35.757     +0.957     +12.850    +0.302    +21.766     +0.513
u_lane1  wr     +34.346     +1.339     +11.936    +0.322    +21.752     +0.874
u_lane1  blk    +35.511     +1.075     +12.677    +0.329    +21.563     +0.603
u_lane1  rd     +34.263     +1.118     +11.490    +0.409    +22.410     +0.522
u_lane1  done   +35.256     +0.847     +12.801    +0.253    +22.183     +0.436
u_lane1  pkt    +34.803     +1.351     +12.210    +0.814    +21.486     +0.340
u_lane1  scan   +17.679     +0.967     -0.913     +0.307    +18.282     +0.458
u_lane1  rst_n  +36.708     +1.159     +15.269    +0.318    +21.439     +0.841
u_lane2  bin    +35.014     +1.653     +12.103    +0.848    +21.550     +0.519
u_lane2  wr     +34.167     +1.238     +11.695    +0.434    +22.350     +0.696
u_lane2  blk    +35.232     +1.224     +12.513    +0.580    +21.593     +0.596
u_lane2  rd     +35.886     +1.152     +12.937    +0.635    +22.231     +0.443
u_lane2  done   +33.373     +1.220     +10.575    +0.594    +22.220     +0.472
u_lane2  pkt    +35.131     +1.147     +12.255    +0.379    +21.490     +0.361
u_lane2  scan   +17.483     +1.267     -1.583     +0.601    +18.650     +0.477
u_lane2  rst_n  +36.403     +1.368     +15.018    +0.549    +21.385     +0.819
u_lane3  bin    +35.011     +1.618     +12.366    +0.784    +21.646     +0.724
u_lane3  wr     +34.172     +1.233     +11.862    +0.140    +21.834     +0.939
u_lane3  blk    +35.938     +1.315     +13.794    +0.544    +21.516     +0.580
u_lane3  rd     +36.026     +1.240     +13.329    +0.535    +22.296     +0.475
u_lane3  done   +33.730     +1.197     +10.941    +0.344    +21.838     +0.447
u_lane3  pkt    +35.740     +1.165     +12.827    +0.504    +21.488     +0.426
u_lane3  scan   +17.428     +1.164     -1.606     +0.424    +18.554     +0.484
u_lane3  rst_n  +36.456     +1.325     +15.066    +0.511    +21.390     +0.814
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, fast corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +38.062     +0.301     +14.639    +0.107    +22.980     +0.160
u_lane0  wr     +37.583     +0.295     +14.317    +0.046    +23.234     +0.200
u_lane0  blk    +37.990     +0.399     +14.570    +0.164    +22.991     +0.198
u_lane0  rd     +38.325     +0.382     +14.857    +0.216    +23.203     +0.113
u_lane0  done   +37.659     +0.307     +14.271    +0.065    +23.226     +0.118
u_lane0  pkt    +37.865     +0.597     +14.470    +0.367    +22.898     +0.086
u_lane0  scan   +19.032     +0.348     -0.384     +0.125    +19.324     +0.185
u_lane0  rst_n  +38.520     +0.468     +15.622    +0.120    +22.898     +0.348
u_lane1  bin    +38.245     +0.305     +14.806    +0.078    +22.981     +0.154
u_lane1  wr     +37.845     +0.403     +14.575    +0.094    +23.094     +0.276
u_lane1  blk    +38.226     +0.303     +14.785    +0.085    +22.964     +0.198
u_lane1  rd     +37.827     +0.351     +14.384    +0.114    +23.240     +0.141
u_lane1  done   +38.106     +0.274     +14.790    +0.067    +23.197     +0.113
u_lane1  pkt    +37.887     +0.436     +14.545    +0.288    +22.909     +0.082
u_lane1  scan   +19.057     +0.282     -0.371     +0.079    +19.255     +0.203
u_lane1  rst_n  +38.562     +0.424     +15.665    +0.079    +22.897     +0.345
u_lane2  bin    +38.017     +0.503     +14.572    +0.291    +22.911     +0.159
u_lane2  wr     +37.823     +0.401     +14.529    +0.136    +23.263     +0.204
u_lane2  blk    +38.054     +0.449     +14.660    +0.206    +22.965     +0.205
u_lane2  rd     +38.343     +0.314     +14.872    +0.184    +23.181     +0.122
u_lane2  done   +37.475     +0.383     +14.054    +0.187    +23.181     +0.126
u_lane2  pkt    +37.961     +0.355     +14.527    +0.103    +22.905     +0.092
u_lane2  scan   +18.818     +0.361     -0.690     +0.147    +19.361     +0.140
u_lane2  rst_n  +38.443     +0.504     +15.569    +0.174    +22.874     +0.331
u_lane3  bin    +38.041     +0.433     +14.676    +0.177    +22.938     +0.232
u_lane3  wr     +37.686     +0.342     +14.447    +0.002    +23.116     +0.279
u_lane3  blk    +38.312     +0.477     +15.136    +0.186    +22.943     +0.256
u_lane3  rd     +38.399     +0.356     +15.006    +0.134    +23.199     +0.134
u_lane3  done   +37.450     +0.370     +14.033    +0.044    +23.131     +0.124
u_lane3  pkt    +38.199     +0.358     +14.763    +0.150    +22.905     +0.114
u_lane3  scan   +18.827     +0.342     -0.672     +0.115    +19.342     +0.197
u_lane3  rst_n  +38.471     +0.483     +15.595    +0.152    +22.876     +0.330
=======  =====  ==========  =========  =========  ========  ==========  =========

Worst margin of each side over the four lanes and the four runs (ns):

=====  =====  ========  ====================================  =========  ==================================
group  check  top side  where                                 lane side  where
=====  =====  ========  ====================================  =========  ==================================
bin    setup  -1.037    u_lane2/bin_ready, func slow          +1.832     u_lane2/bin_valid, func slow
bin    hold   +0.078    u_lane1/bin_magnitude[18], func fast  +0.154     u_lane1/bin_ready, func fast
wr     setup  -2.012    u_lane0/wr_valid, func slow           +2.034     u_lane1/wr_data[5], func slow
wr     hold   +0.002    u_lane3/wr_data[14], func fast        +0.200     u_lane0/wr_data[41], func fast
blk    setup  -1.009    u_lane0/blk_context[5], func slow     +1.798     u_lane3/blk_valid, func slow
blk    hold   +0.085    u_lane1/blk_ready, func fast          +0.198     u_lane0/blk_ready, func fast
rd     setup  -1.650    u_lane1/rd_data[63], func slow        +2.513     u_lane2/rd_ready, func slow
rd     hold   +0.114    u_lane1/rd_ready, func fast           +0.113     u_lane0/rd_row[2], func fast
done   setup  -2.565    u_lane2/done_valid, func slow         +2.120     u_lane3/done_context[3], func slow
done   hold   +0.044    u_lane3/done_context[0], func fast    +0.113     u_lane1/done_state[40], func fast
pkt    setup  -1.162    u_lane0/pkt_valid, func slow          +1.748     u_lane0/pkt_ready, func slow
pkt    hold   +0.103    u_lane2/pkt_context[4], func fast     +0.082     u_lane1/pkt_data[19], func fast
scan   setup  -1.606    u_lane3/scan_in[0], func slow         +1.853     u_lane1/scan_out[0], func slow
scan   hold   +0.079    u_lane1/scan_out[1], func fast        +0.091     u_lane0/scan_in[2], func fast
rst_n  setup  +1.878    u_lane2/rst_n, func slow              +1.667     u_lane2/rst_n, func slow
rst_n  hold   +0.079    u_lane1/rst_n, func fast              +0.330     u_lane3/rst_n, shift fast
=====  =====  ========  ====================================  =========  ==================================
