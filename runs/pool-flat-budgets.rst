.. Made by scripts/budget_table.py from
   flat_budgets_func_slow.csv, flat_budgets_func_fast.csv, flat_budgets_shift_slow.csv, flat_budgets_shift_fast.csv

Mean clock arrival at each lane's registers, and at its ``clk`` pin in
parentheses (ns):

=======  =============  =============  =============  =============
lane     func slow      func fast      shift slow     shift fast
=======  =============  =============  =============  =============
u_lane0  1.669 (0.821)  0.716 (0.356)  1.669 (0.821)  0.716 (0.356)
u_lane1  1.707 (0.884)  0.734 (0.386)  1.707 (0.884)  0.734 (0.386)
u_lane2  1.675 (0.850)  0.741 (0.391)  1.675 (0.850)  0.741 (0.391)
u_lane3  1.677 (0.851)  0.741 (0.391)  1.677 (0.851)  0.741 (0.391)
=======  =============  =============  =============  =============

Functional mode, slow corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +3.764      +1.142     +1.217     +0.461    +1.599      +0.585
u_lane0  wr     +3.562      +1.291     +1.084     +0.611    +2.366      +0.657
u_lane0  blk    +3.149      +1.076     +1.433     +0.420    +1.565      +0.557
u_lane0  rd     +3.748      +1.156     +1.042     +0.508    +2.132      +0.460
u_lane0  done   +4.342      +1.110     +1.799     +0.436    +2.315      +0.475
u_lane0  pkt    +2.676      +1.716     +1.105     +1.050    +1.409      +0.477
u_lane0  scan   +3.079      +0.504     +0.869     +0.253    +2.170      +0.251
u_lane0  rst_n  +3.608      +1.062     +1.955     +0.473    +1.653      +0.558
u_lane1  bin    +3.377      +1.221     +0.712     +0.528    +1.577      +0.536
u_lane1  wr     +3.594      +1.240     +1.179     +0.555    +2.340      +0.653
u_lane1  blk    +3.767      +1.112     +1.170     +0.479    +1.612      +0.591
u_lane1  rd     +3.617      +1.098     +1.020     +0.475    +2.109      +0.474
u_lane1  done   +4.215      +1.137     +1.876     +0.588    +2.339      +0.487
u_lane1  pkt    +2.892      +1.716     +0.971     +1.085    +1.379      +0.528
u_lane1  scan   +2.918      +0.688     +0.910     +0.428    +2.004      +0.260
u_lane1  rst_n  +3.631      +1.048     +1.982     +0.452    +1.648      +0.566
u_lane2  bin    +2.098      +1.532     +0.586     +0.797    +1.373      +0.638
u_lane2  wr     +3.506      +1.281     +1.115     +0.569    +2.317      +0.694
u_lane2  blk    +3.264      +1.175     +0.839     +0.438    +1.569      +0.572
u_lane2  rd     +3.476      +1.165     +1.319     +0.467    +2.107      +0.486
u_lane2  done   +3.931      +1.106     +1.805     +0.559    +1.913      +0.486
u_lane2  pkt    +3.881      +1.016     +2.204     +0.458    +1.549      +0.430
u_lane2  scan   +3.113      +0.864     +1.123     +0.518    +1.882      +0.291
u_lane2  rst_n  +3.509      +1.162     +1.869     +0.560    +1.639      +0.576
u_lane3  bin    +2.591      +1.439     +0.738     +0.683    +1.436      +0.560
u_lane3  wr     +4.161      +1.246     +1.780     +0.520    +2.320      +0.656
u_lane3  blk    +3.395      +1.268     +0.800     +0.580    +1.587      +0.562
u_lane3  rd     +3.296      +1.106     +1.154     +0.501    +2.098      +0.513
u_lane3  done   +4.157      +1.052     +1.902     +0.545    +2.130      +0.486
u_lane3  pkt    +3.909      +1.019     +2.225     +0.438    +1.547      +0.429
u_lane3  scan   +3.074      +0.899     +1.135     +0.569    +1.881      +0.303
u_lane3  rst_n  +3.258      +1.338     +1.638     +0.782    +1.621      +0.544
=======  =====  ==========  =========  =========  ========  ==========  =========

Functional mode, fast corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +5.721      +0.392     +2.443     +0.100    +2.865      +0.183
u_lane0  wr     +5.616      +0.433     +2.338     +0.231    +3.246      +0.194
u_lane0  blk    +5.522      +0.386     +2.548     +0.106    +2.939      +0.179
u_lane0  rd     +5.804      +0.394     +2.419     +0.113    +3.087      +0.133
u_lane0  done   +5.949      +0.395     +2.666     +0.108    +3.173      +0.133
u_lane0  pkt    +5.302      +0.565     +2.420     +0.401    +2.814      +0.134
u_lane0  scan   +4.608      +0.297     +1.680     +0.209    +2.923      +0.088
u_lane0  rst_n  +5.642      +0.388     +2.492     +0.118    +3.150      +0.256
u_lane1  bin    +5.546      +0.410     +2.224     +0.120    +2.852      +0.183
u_lane1  wr     +5.642      +0.436     +2.389     +0.234    +3.231      +0.193
u_lane1  blk    +5.772      +0.369     +2.514     +0.098    +2.953      +0.184
u_lane1  rd     +5.759      +0.386     +2.410     +0.109    +3.075      +0.137
u_lane1  done   +5.905      +0.403     +2.719     +0.227    +3.179      +0.138
u_lane1  pkt    +5.390      +0.564     +2.410     +0.331    +2.806      +0.150
u_lane1  scan   +4.591      +0.350     +1.708     +0.262    +2.869      +0.088
u_lane1  rst_n  +5.658      +0.375     +2.510     +0.104    +3.148      +0.257
u_lane2  bin    +5.133      +0.592     +2.234     +0.274    +2.792      +0.277
u_lane2  wr     +5.679      +0.436     +2.433     +0.226    +3.227      +0.205
u_lane2  blk    +5.622      +0.397     +2.364     +0.093    +2.940      +0.249
u_lane2  rd     +5.659      +0.372     +2.443     +0.099    +3.082      +0.138
u_lane2  done   +5.844      +0.379     +2.675     +0.130    +3.105      +0.136
u_lane2  pkt    +5.720      +0.349     +2.813     +0.098    +2.859      +0.118
u_lane2  scan   +4.506      +0.429     +1.701     +0.276    +2.805      +0.106
u_lane2  rst_n  +5.614      +0.416     +2.467     +0.141    +3.147      +0.262
u_lane3  bin    +5.302      +0.545     +2.287     +0.209    +2.809      +0.252
u_lane3  wr     +5.900      +0.425     +2.671     +0.231    +3.217      +0.192
u_lane3  blk    +5.658      +0.413     +2.382     +0.134    +2.936      +0.201
u_lane3  rd     +5.603      +0.351     +2.420     +0.107    +3.078      +0.149
u_lane3  done   +5.886      +0.376     +2.729     +0.196    +3.157      +0.136
u_lane3  pkt    +5.739      +0.350     +2.815     +0.087    +2.859      +0.117
u_lane3  scan   +4.532      +0.464     +1.680     +0.283    +2.817      +0.114
u_lane3  rst_n  +5.546      +0.448     +2.413     +0.194    +3.133      +0.245
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, slow corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +36.622     +1.142     +14.016    +0.461    +21.657     +0.585
u_lane0  wr     +36.420     +1.291     +13.884    +0.611    +22.425     +0.657
u_lane0  blk    +36.007     +1.076     +14.233    +0.420    +21.623     +0.557
u_lane0  rd     +36.607     +1.156     +13.842    +0.508    +22.190     +0.460
u_lane0  done   +37.200     +1.110     +14.599    +0.436    +22.373     +0.475
u_lane0  pkt    +35.534     +1.716     +13.905    +1.050    +21.467     +0.477
u_lane0  scan   +17.365     +0.504     +2.726     +0.089    +14.599     +0.415
u_lane0  rst_n  +36.466     +1.062     +15.095    +0.473    +21.371     +0.558
u_lane1  bin    +36.235     +1.221     +13.512    +0.528    +21.635     +0.536
u_lane1  wr     +36.452     +1.240     +13.979    +0.555    +22.398     +0.653
u_lane1  blk    +36.625     +1.112     +13.970    +0.479    +21.670     +0.591
u_lane1  rd     +36.475     +1.098     +13.820    +0.475    +22.167     +0.474
u_lane1  done   +37.073     +1.137     +14.676    +0.588    +22.397     +0.487
u_lane1  pkt    +35.750     +1.716     +13.771    +1.085    +21.437     +0.528
u_lane1  scan   +17.204     +0.688     +2.767     +0.264    +14.434     +0.424
u_lane1  rst_n  +36.489     +1.048     +15.122    +0.452    +21.366     +0.566
u_lane2  bin    +34.956     +1.532     +13.386    +0.797    +21.431     +0.638
u_lane2  wr     +36.364     +1.281     +13.916    +0.569    +22.376     +0.694
u_lane2  blk    +36.122     +1.175     +13.639    +0.438    +21.627     +0.572
u_lane2  rd     +36.334     +1.165     +14.119    +0.467    +22.165     +0.486
u_lane2  done   +36.789     +1.106     +14.605    +0.559    +21.971     +0.486
u_lane2  pkt    +36.739     +1.016     +15.004    +0.458    +21.607     +0.430
u_lane2  scan   +17.399     +0.864     +2.980     +0.354    +14.311     +0.455
u_lane2  rst_n  +36.367     +1.162     +15.009    +0.560    +21.357     +0.576
u_lane3  bin    +35.449     +1.439     +13.538    +0.683    +21.494     +0.560
u_lane3  wr     +37.019     +1.246     +14.580    +0.520    +22.378     +0.656
u_lane3  blk    +36.253     +1.268     +13.600    +0.580    +21.645     +0.562
u_lane3  rd     +36.154     +1.106     +13.954    +0.500    +22.156     +0.513
u_lane3  done   +37.015     +1.052     +14.702    +0.545    +22.188     +0.486
u_lane3  pkt    +36.767     +1.019     +15.025    +0.439    +21.605     +0.429
u_lane3  scan   +17.360     +0.899     +2.992     +0.405    +14.310     +0.467
u_lane3  rst_n  +36.116     +1.338     +14.778    +0.782    +21.339     +0.544
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, fast corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +38.579     +0.392     +15.243    +0.100    +22.923     +0.183
u_lane0  wr     +38.474     +0.433     +15.137    +0.231    +23.304     +0.194
u_lane0  blk    +38.380     +0.386     +15.348    +0.106    +22.997     +0.179
u_lane0  rd     +38.662     +0.394     +15.219    +0.113    +23.145     +0.133
u_lane0  done   +38.807     +0.395     +15.466    +0.108    +23.231     +0.133
u_lane0  pkt    +38.160     +0.565     +15.220    +0.401    +22.872     +0.134
u_lane0  scan   +18.894     +0.297     +3.537     +0.045    +15.352     +0.219
u_lane0  rst_n  +38.500     +0.388     +15.632    +0.118    +22.868     +0.256
u_lane1  bin    +38.403     +0.410     +15.024    +0.120    +22.910     +0.183
u_lane1  wr     +38.500     +0.436     +15.189    +0.234    +23.289     +0.193
u_lane1  blk    +38.630     +0.369     +15.314    +0.098    +23.011     +0.184
u_lane1  rd     +38.617     +0.386     +15.210    +0.109    +23.133     +0.137
u_lane1  done   +38.763     +0.403     +15.519    +0.227    +23.237     +0.138
u_lane1  pkt    +38.248     +0.564     +15.210    +0.331    +22.864     +0.150
u_lane1  scan   +18.877     +0.350     +3.565     +0.098    +15.298     +0.216
u_lane1  rst_n  +38.516     +0.375     +15.650    +0.104    +22.866     +0.257
u_lane2  bin    +37.990     +0.592     +15.034    +0.274    +22.850     +0.277
u_lane2  wr     +38.537     +0.436     +15.233    +0.226    +23.285     +0.205
u_lane2  blk    +38.480     +0.397     +15.164    +0.093    +22.998     +0.249
u_lane2  rd     +38.517     +0.372     +15.243    +0.099    +23.140     +0.138
u_lane2  done   +38.702     +0.379     +15.475    +0.130    +23.163     +0.136
u_lane2  pkt    +38.578     +0.348     +15.613    +0.098    +22.917     +0.118
u_lane2  scan   +18.792     +0.429     +3.558     +0.142    +15.234     +0.211
u_lane2  rst_n  +38.472     +0.416     +15.607    +0.141    +22.865     +0.262
u_lane3  bin    +38.160     +0.545     +15.087    +0.209    +22.867     +0.252
u_lane3  wr     +38.758     +0.425     +15.471    +0.231    +23.275     +0.192
u_lane3  blk    +38.516     +0.413     +15.182    +0.134    +22.994     +0.201
u_lane3  rd     +38.461     +0.351     +15.220    +0.107    +23.136     +0.149
u_lane3  done   +38.744     +0.376     +15.529    +0.196    +23.215     +0.136
u_lane3  pkt    +38.597     +0.350     +15.615    +0.087    +22.917     +0.117
u_lane3  scan   +18.818     +0.464     +3.537     +0.177    +15.246     +0.224
u_lane3  rst_n  +38.404     +0.448     +15.553    +0.194    +22.851     +0.245
=======  =====  ==========  =========  =========  ========  ==========  =========

Worst margin of each side over the four lanes and the four runs (ns):

=====  =====  ========  ====================================  =========  ==================================
group  check  top side  where                                 lane side  where
=====  =====  ========  ====================================  =========  ==================================
bin    setup  +0.586    u_lane2/bin_magnitude[19], func slow  +1.373     u_lane2/bin_valid, func slow
bin    hold   +0.100    u_lane0/bin_header, func fast         +0.183     u_lane0/bin_ready, func fast
wr     setup  +1.084    u_lane0/wr_ready, func slow           +2.317     u_lane2/wr_data[28], func slow
wr     hold   +0.226    u_lane2/wr_data[43], func fast        +0.192     u_lane3/wr_data[45], func fast
blk    setup  +0.800    u_lane3/blk_half, func slow           +1.565     u_lane0/blk_valid, func slow
blk    hold   +0.093    u_lane2/blk_state[14], func fast      +0.179     u_lane0/blk_ready, func fast
rd     setup  +1.020    u_lane1/rd_data[41], func slow        +2.098     u_lane3/rd_ready, func slow
rd     hold   +0.099    u_lane2/rd_data[7], func fast         +0.133     u_lane0/rd_row[2], func fast
done   setup  +1.799    u_lane0/done_state[53], func slow     +1.913     u_lane2/done_context[6], func slow
done   hold   +0.108    u_lane0/done_ready, func fast         +0.133     u_lane0/done_state[3], func fast
pkt    setup  +0.971    u_lane1/pkt_data[5], func slow        +1.379     u_lane1/pkt_ready, func slow
pkt    hold   +0.087    u_lane3/pkt_ready, func fast          +0.117     u_lane3/pkt_data[11], func fast
scan   setup  +0.869    u_lane0/scan_out[1], func slow        +1.881     u_lane3/scan_out[3], func slow
scan   hold   +0.045    u_lane0/scan_in[0], shift fast        +0.088     u_lane0/scan_in[0], func fast
rst_n  setup  +1.638    u_lane3/rst_n, func slow              +1.621     u_lane3/rst_n, func slow
rst_n  hold   +0.104    u_lane1/rst_n, func fast              +0.245     u_lane3/rst_n, func fast
=====  =====  ========  ====================================  =========  ==================================
