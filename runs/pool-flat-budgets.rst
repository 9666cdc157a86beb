.. Made by scripts/budget_table.py from
   flat_budgets_func_slow.csv, flat_budgets_func_fast.csv, flat_budgets_shift_slow.csv, flat_budgets_shift_fast.csv

Mean clock arrival at each lane's registers, and at its ``clk`` pin in
parentheses (ns):

=======  =============  =============  =============  =============
lane     func slow      func fast      shift slow     shift fast
=======  =============  =============  =============  =============
u_lane0  1.743 (0.772)  0.748 (0.334)  1.743 (0.772)  0.748 (0.334)
u_lane1  1.743 (0.772)  0.748 (0.334)  1.743 (0.772)  0.748 (0.334)
u_lane2  1.806 (0.827)  0.803 (0.385)  1.806 (0.827)  0.803 (0.385)
u_lane3  1.804 (0.824)  0.803 (0.384)  1.804 (0.824)  0.803 (0.384)
=======  =============  =============  =============  =============

Functional mode, slow corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +2.485      +1.146     +0.733     +0.488    +1.025      +0.554
u_lane0  wr     +2.342      +1.285     +0.734     +0.601    +1.340      +0.680
u_lane0  blk    +2.725      +1.117     +0.838     +0.523    +0.857      +0.531
u_lane0  rd     +2.501      +1.180     +0.862     +0.531    +1.090      +0.461
u_lane0  done   +3.220      +1.067     +2.090     +0.589    +1.027      +0.435
u_lane0  pkt    +0.943      +1.623     +0.471     +1.038    +0.472      +0.357
u_lane0  scan   +2.001      +0.905     +1.083     +0.624    +0.918      +0.270
u_lane0  rst_n  +2.770      +1.404     +1.817     +0.596    +0.926      +0.782
u_lane1  bin    +2.644      +1.107     +1.067     +0.484    +1.027      +0.507
u_lane1  wr     +2.587      +1.368     +0.944     +0.640    +1.199      +0.633
u_lane1  blk    +2.478      +1.157     +0.634     +0.472    +0.846      +0.556
u_lane1  rd     +2.552      +1.288     +0.802     +0.579    +1.087      +0.446
u_lane1  done   +2.763      +1.200     +1.705     +0.636    +0.998      +0.474
u_lane1  pkt    +1.604      +1.673     +0.618     +1.094    +0.447      +0.490
u_lane1  scan   +1.868      +0.871     +0.972     +0.530    +0.895      +0.316
u_lane1  rst_n  +2.900      +1.272     +1.949     +0.482    +0.934      +0.773
u_lane2  bin    +1.764      +1.657     +0.238     +0.841    +0.835      +0.709
u_lane2  wr     +2.042      +1.329     +0.401     +0.595    +1.271      +0.659
u_lane2  blk    +3.018      +1.180     +1.272     +0.497    +0.885      +0.507
u_lane2  rd     +2.206      +1.322     +0.980     +0.621    +1.104      +0.479
u_lane2  done   +2.787      +1.046     +1.467     +0.595    +1.030      +0.442
u_lane2  pkt    +2.802      +1.003     +2.111     +0.556    +0.634      +0.387
u_lane2  scan   +1.806      +1.332     +0.646     +0.841    +1.160      +0.365
u_lane2  rst_n  +2.744      +1.444     +1.774     +0.625    +0.945      +0.795
u_lane3  bin    +2.044      +1.641     +0.538     +0.905    +0.862      +0.669
u_lane3  wr     +2.192      +1.210     +0.528     +0.548    +1.324      +0.657
u_lane3  blk    +2.838      +1.061     +0.971     +0.518    +0.871      +0.525
u_lane3  rd     +2.500      +1.220     +0.526     +0.606    +1.044      +0.479
u_lane3  done   +2.195      +1.042     +0.904     +0.541    +1.054      +0.448
u_lane3  pkt    +2.885      +0.994     +2.215     +0.524    +0.637      +0.398
u_lane3  scan   +1.967      +1.146     +0.982     +0.776    +0.880      +0.324
u_lane3  rst_n  +2.584      +1.598     +1.627     +0.753    +0.926      +0.816
=======  =====  ==========  =========  =========  ========  ==========  =========

Functional mode, fast corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +4.657      +0.393     +2.228     +0.111    +2.115      +0.163
u_lane0  wr     +4.610      +0.459     +2.216     +0.250    +2.306      +0.200
u_lane0  blk    +4.826      +0.362     +2.334     +0.112    +2.113      +0.198
u_lane0  rd     +4.820      +0.405     +2.371     +0.128    +2.145      +0.137
u_lane0  done   +4.986      +0.393     +2.743     +0.129    +2.155      +0.127
u_lane0  pkt    +4.131      +0.538     +2.225     +0.365    +1.906      +0.102
u_lane0  scan   +3.785      +0.403     +1.873     +0.318    +1.912      +0.084
u_lane0  rst_n  +4.811      +0.467     +2.461     +0.144    +2.336      +0.311
u_lane1  bin    +4.763      +0.387     +2.378     +0.108    +2.115      +0.148
u_lane1  wr     +4.729      +0.461     +2.322     +0.250    +2.255      +0.188
u_lane1  blk    +4.756      +0.394     +2.270     +0.109    +2.110      +0.176
u_lane1  rd     +4.764      +0.435     +2.332     +0.142    +2.144      +0.133
u_lane1  done   +4.815      +0.428     +2.613     +0.253    +2.147      +0.139
u_lane1  pkt    +4.333      +0.568     +2.275     +0.398    +1.895      +0.141
u_lane1  scan   +3.743      +0.397     +1.836     +0.291    +1.905      +0.097
u_lane1  rst_n  +4.837      +0.435     +2.490     +0.119    +2.339      +0.307
u_lane2  bin    +4.503      +0.561     +2.159     +0.228    +2.059      +0.266
u_lane2  wr     +4.567      +0.490     +2.163     +0.272    +2.286      +0.193
u_lane2  blk    +4.952      +0.389     +2.527     +0.104    +2.122      +0.161
u_lane2  rd     +4.620      +0.392     +2.349     +0.126    +2.151      +0.141
u_lane2  done   +4.831      +0.385     +2.552     +0.257    +2.157      +0.127
u_lane2  pkt    +4.767      +0.377     +2.762     +0.139    +1.957      +0.108
u_lane2  scan   +3.672      +0.536     +1.678     +0.393    +1.994      +0.114
u_lane2  rst_n  +4.812      +0.466     +2.456     +0.138    +2.343      +0.316
u_lane3  bin    +4.564      +0.535     +2.209     +0.236    +2.068      +0.258
u_lane3  wr     +4.657      +0.441     +2.241     +0.246    +2.290      +0.193
u_lane3  blk    +4.901      +0.341     +2.426     +0.103    +2.116      +0.183
u_lane3  rd     +4.677      +0.349     +2.176     +0.109    +2.131      +0.141
u_lane3  done   +4.644      +0.385     +2.363     +0.239    +2.165      +0.128
u_lane3  pkt    +4.800      +0.371     +2.777     +0.109    +1.958      +0.112
u_lane3  scan   +3.694      +0.527     +1.777     +0.375    +1.896      +0.111
u_lane3  rst_n  +4.728      +0.541     +2.383     +0.210    +2.337      +0.323
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, slow corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +36.235     +1.146     +13.533    +0.488    +21.975     +0.554
u_lane0  wr     +36.093     +1.285     +13.534    +0.601    +22.290     +0.680
u_lane0  blk    +36.475     +1.117     +13.638    +0.523    +21.807     +0.531
u_lane0  rd     +36.251     +1.180     +13.662    +0.531    +22.040     +0.461
u_lane0  done   +36.970     +1.067     +14.890    +0.589    +21.977     +0.435
u_lane0  pkt    +34.693     +1.623     +13.271    +1.038    +21.422     +0.357
u_lane0  scan   +17.001     +0.905     +2.762     +0.460    +14.239     +0.434
u_lane0  rst_n  +36.520     +1.404     +14.957    +0.596    +21.536     +0.782
u_lane1  bin    +36.394     +1.107     +13.867    +0.484    +21.977     +0.507
u_lane1  wr     +36.337     +1.368     +13.744    +0.640    +22.149     +0.633
u_lane1  blk    +36.228     +1.157     +13.434    +0.472    +21.796     +0.556
u_lane1  rd     +36.302     +1.288     +13.602    +0.579    +22.037     +0.446
u_lane1  done   +36.513     +1.200     +14.505    +0.636    +21.948     +0.474
u_lane1  pkt    +35.354     +1.673     +13.418    +1.094    +21.397     +0.490
u_lane1  scan   +16.868     +0.871     +2.651     +0.366    +14.216     +0.480
u_lane1  rst_n  +36.650     +1.272     +15.089    +0.482    +21.544     +0.773
u_lane2  bin    +35.514     +1.657     +13.038    +0.841    +21.785     +0.709
u_lane2  wr     +35.792     +1.329     +13.201    +0.595    +22.221     +0.659
u_lane2  blk    +36.768     +1.180     +14.073    +0.497    +21.835     +0.507
u_lane2  rd     +35.956     +1.322     +13.780    +0.621    +22.054     +0.479
u_lane2  done   +36.537     +1.046     +14.267    +0.595    +21.980     +0.442
u_lane2  pkt    +36.552     +1.003     +14.911    +0.556    +21.584     +0.387
u_lane2  scan   +16.805     +1.332     +2.325     +0.797    +14.481     +0.529
u_lane2  rst_n  +36.494     +1.444     +14.914    +0.625    +21.555     +0.795
u_lane3  bin    +35.793     +1.641     +13.338    +0.905    +21.812     +0.669
u_lane3  wr     +35.942     +1.210     +13.328    +0.548    +22.274     +0.657
u_lane3  blk    +36.588     +1.060     +13.771    +0.518    +21.821     +0.525
u_lane3  rd     +36.250     +1.220     +13.326    +0.606    +21.994     +0.479
u_lane3  done   +35.945     +1.042     +13.704    +0.541    +22.004     +0.448
u_lane3  pkt    +36.635     +0.994     +15.015    +0.524    +21.587     +0.398
u_lane3  scan   +16.967     +1.146     +2.661     +0.612    +14.201     +0.488
u_lane3  rst_n  +36.334     +1.598     +14.767    +0.753    +21.536     +0.816
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, fast corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +38.407     +0.393     +15.028    +0.111    +23.065     +0.163
u_lane0  wr     +38.360     +0.459     +15.016    +0.250    +23.256     +0.200
u_lane0  blk    +38.576     +0.362     +15.134    +0.112    +23.063     +0.198
u_lane0  rd     +38.570     +0.405     +15.171    +0.128    +23.095     +0.137
u_lane0  done   +38.736     +0.393     +15.543    +0.129    +23.105     +0.127
u_lane0  pkt    +37.881     +0.538     +15.025    +0.365    +22.856     +0.102
u_lane0  scan   +18.785     +0.403     +3.552     +0.154    +15.233     +0.244
u_lane0  rst_n  +38.561     +0.467     +15.601    +0.144    +22.946     +0.311
u_lane1  bin    +38.513     +0.387     +15.178    +0.109    +23.065     +0.148
u_lane1  wr     +38.479     +0.461     +15.122    +0.250    +23.205     +0.188
u_lane1  blk    +38.506     +0.394     +15.070    +0.109    +23.060     +0.176
u_lane1  rd     +38.514     +0.435     +15.132    +0.142    +23.094     +0.133
u_lane1  done   +38.565     +0.428     +15.413    +0.253    +23.097     +0.139
u_lane1  pkt    +38.083     +0.568     +15.075    +0.398    +22.845     +0.141
u_lane1  scan   +18.743     +0.397     +3.515     +0.127    +15.226     +0.254
u_lane1  rst_n  +38.587     +0.435     +15.630    +0.119    +22.949     +0.307
u_lane2  bin    +38.253     +0.561     +14.959    +0.228    +23.009     +0.266
u_lane2  wr     +38.317     +0.490     +14.963    +0.272    +23.236     +0.193
u_lane2  blk    +38.702     +0.389     +15.327    +0.104    +23.072     +0.161
u_lane2  rd     +38.370     +0.392     +15.149    +0.126    +23.101     +0.141
u_lane2  done   +38.581     +0.385     +15.352    +0.257    +23.107     +0.127
u_lane2  pkt    +38.517     +0.377     +15.562    +0.139    +22.907     +0.108
u_lane2  scan   +18.672     +0.536     +3.357     +0.254    +15.315     +0.170
u_lane2  rst_n  +38.562     +0.466     +15.596    +0.138    +22.953     +0.316
u_lane3  bin    +38.314     +0.535     +15.009    +0.236    +23.018     +0.258
u_lane3  wr     +38.407     +0.441     +15.041    +0.246    +23.240     +0.193
u_lane3  blk    +38.651     +0.341     +15.226    +0.103    +23.066     +0.183
u_lane3  rd     +38.427     +0.349     +14.976    +0.109    +23.081     +0.141
u_lane3  done   +38.394     +0.385     +15.163    +0.239    +23.115     +0.128
u_lane3  pkt    +38.550     +0.371     +15.577    +0.109    +22.908     +0.112
u_lane3  scan   +18.694     +0.527     +3.456     +0.243    +15.217     +0.164
u_lane3  rst_n  +38.478     +0.541     +15.523    +0.210    +22.947     +0.323
=======  =====  ==========  =========  =========  ========  ==========  =========

Worst margin of each side over the four lanes and the four runs (ns):

=====  =====  ========  ====================================  =========  ================================
group  check  top side  where                                 lane side  where
=====  =====  ========  ====================================  =========  ================================
bin    setup  +0.238    u_lane2/bin_magnitude[27], func slow  +0.835     u_lane2/bin_valid, func slow
bin    hold   +0.108    u_lane1/bin_magnitude[18], func fast  +0.148     u_lane1/bin_ready, func fast
wr     setup  +0.401    u_lane2/wr_ready, func slow           +1.199     u_lane1/wr_valid, func slow
wr     hold   +0.246    u_lane3/wr_data[52], func fast        +0.188     u_lane1/wr_data[59], func fast
blk    setup  +0.634    u_lane1/blk_context[6], func slow     +0.846     u_lane1/blk_valid, func slow
blk    hold   +0.103    u_lane3/blk_state[52], func fast      +0.161     u_lane2/blk_ready, func fast
rd     setup  +0.526    u_lane3/rd_valid, func slow           +1.044     u_lane3/rd_ready, func slow
rd     hold   +0.109    u_lane3/rd_data[28], func fast        +0.133     u_lane1/rd_row[2], func fast
done   setup  +0.904    u_lane3/done_context[2], func slow    +0.998     u_lane1/done_ready, func slow
done   hold   +0.129    u_lane0/done_ready, func fast         +0.127     u_lane0/done_state[3], func fast
pkt    setup  +0.471    u_lane0/pkt_ready, func slow          +0.447     u_lane1/pkt_ready, func slow
pkt    hold   +0.109    u_lane3/pkt_ready, func fast          +0.102     u_lane0/pkt_data[9], func fast
scan   setup  +0.646    u_lane2/scan_out[3], func slow        +0.880     u_lane3/scan_out[0], func slow
scan   hold   +0.127    u_lane1/scan_in[2], shift fast        +0.084     u_lane0/scan_in[1], func fast
rst_n  setup  +1.627    u_lane3/rst_n, func slow              +0.926     u_lane0/rst_n, func slow
rst_n  hold   +0.119    u_lane1/rst_n, func fast              +0.307     u_lane1/rst_n, func fast
=====  =====  ========  ====================================  =========  ================================
