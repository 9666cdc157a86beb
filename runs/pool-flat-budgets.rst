.. Made by scripts/budget_table.py from
   flat_budgets_func_slow.csv, flat_budgets_func_fast.csv, flat_budgets_shift_slow.csv, flat_budgets_shift_fast.csv

Mean clock arrival at each lane's registers, and at its ``clk`` pin in
parentheses (ns):

=======  =============  =============  =============  =============
lane     func slow      func fast      shift slow     shift fast
=======  =============  =============  =============  =============
u_lane0  1.611 (0.822)  0.690 (0.346)  1.611 (0.822)  0.690 (0.346)
u_lane1  1.625 (0.837)  0.699 (0.357)  1.625 (0.837)  0.699 (0.357)
u_lane2  1.686 (0.898)  0.729 (0.386)  1.686 (0.898)  0.729 (0.386)
u_lane3  1.661 (0.886)  0.727 (0.388)  1.661 (0.886)  0.727 (0.388)
=======  =============  =============  =============  =============

Functional mode, slow corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +3.860      +1.090     +1.150     +0.415    +1.642      +0.548
u_lane0  wr     +3.379      +1.208     +0.831     +0.458    +2.244      +0.640
u_lane0  blk    +3.527      +1.167     +0.841     +0.460    +1.754      +0.583
u_lane0  rd     +3.482      +1.200     +0.825     +0.667    +2.022      +0.435
u_lane0  done   +4.359      +1.139     +1.920     +0.526    +2.130      +0.470
u_lane0  pkt    +2.311      +1.130     +0.790     +0.710    +1.476      +0.382
u_lane0  scan   +2.714      +0.963     +0.453     +0.636    +2.153      +0.298
u_lane0  rst_n  +3.699      +1.135     +2.023     +0.446    +1.676      +0.689
u_lane1  bin    +3.827      +1.063     +1.206     +0.399    +1.645      +0.550
u_lane1  wr     +3.638      +1.574     +1.283     +0.801    +2.188      +0.694
u_lane1  blk    +3.835      +1.193     +1.265     +0.472    +1.718      +0.576
u_lane1  rd     +3.079      +1.085     +0.605     +0.581    +2.007      +0.436
u_lane1  done   +4.261      +1.055     +1.799     +0.550    +2.022      +0.473
u_lane1  pkt    +2.548      +1.322     +0.612     +0.780    +1.553      +0.413
u_lane1  scan   +2.451      +0.947     +0.591     +0.636    +1.860      +0.303
u_lane1  rst_n  +3.547      +1.288     +1.870     +0.571    +1.658      +0.698
u_lane2  bin    +3.022      +1.694     +0.570     +0.998    +1.505      +0.531
u_lane2  wr     +3.351      +1.313     +0.817     +0.592    +2.220      +0.674
u_lane2  blk    +3.519      +1.231     +0.891     +0.560    +1.745      +0.564
u_lane2  rd     +3.713      +1.435     +1.076     +0.703    +2.094      +0.466
u_lane2  done   +3.878      +1.348     +1.106     +0.807    +2.174      +0.439
u_lane2  pkt    +3.905      +1.020     +2.208     +0.515    +1.611      +0.367
u_lane2  scan   +2.783      +1.095     +0.786     +0.772    +1.890      +0.316
u_lane2  rst_n  +3.409      +1.407     +1.725     +0.696    +1.663      +0.690
u_lane3  bin    +2.714      +1.732     +0.682     +0.939    +1.508      +0.671
u_lane3  wr     +2.913      +1.445     +0.687     +0.678    +2.227      +0.745
u_lane3  blk    +3.486      +1.245     +0.830     +0.591    +1.677      +0.593
u_lane3  rd     +3.433      +1.513     +0.835     +0.723    +2.091      +0.425
u_lane3  done   +3.605      +1.326     +1.236     +0.478    +2.001      +0.468
u_lane3  pkt    +3.976      +1.197     +1.814     +0.386    +1.537      +0.396
u_lane3  scan   +2.691      +1.145     +0.632     +0.803    +2.035      +0.312
u_lane3  rst_n  +3.486      +1.303     +1.847     +0.588    +1.639      +0.715
=======  =====  ==========  =========  =========  ========  ==========  =========

Functional mode, fast corner: worst slack through each port group and each
side's margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +5.767      +0.377     +2.428     +0.076    +2.899      +0.161
u_lane0  wr     +5.548      +0.428     +2.242     +0.198    +3.198      +0.194
u_lane0  blk    +5.650      +0.422     +2.249     +0.114    +2.985      +0.183
u_lane0  rd     +5.647      +0.396     +2.282     +0.209    +3.061      +0.125
u_lane0  done   +5.944      +0.389     +2.698     +0.138    +3.123      +0.123
u_lane0  pkt    +5.184      +0.443     +2.302     +0.324    +2.847      +0.108
u_lane0  scan   +4.459      +0.480     +1.515     +0.373    +2.914      +0.098
u_lane0  rst_n  +5.701      +0.394     +2.540     +0.093    +3.161      +0.301
u_lane1  bin    +5.736      +0.372     +2.419     +0.081    +2.899      +0.161
u_lane1  wr     +5.758      +0.537     +2.516     +0.299    +3.181      +0.211
u_lane1  blk    +5.795      +0.406     +2.486     +0.099    +2.976      +0.196
u_lane1  rd     +5.486      +0.385     +2.188     +0.225    +3.052      +0.127
u_lane1  done   +5.924      +0.367     +2.690     +0.165    +3.138      +0.124
u_lane1  pkt    +5.197      +0.474     +2.243     +0.315    +2.870      +0.117
u_lane1  scan   +4.396      +0.470     +1.568     +0.369    +2.827      +0.099
u_lane1  rst_n  +5.640      +0.453     +2.475     +0.141    +3.156      +0.301
u_lane2  bin    +5.372      +0.525     +2.118     +0.327    +2.856      +0.154
u_lane2  wr     +5.535      +0.450     +2.235     +0.233    +3.189      +0.204
u_lane2  blk    +5.605      +0.490     +2.319     +0.185    +2.983      +0.187
u_lane2  rd     +5.695      +0.477     +2.371     +0.191    +3.078      +0.137
u_lane2  done   +5.759      +0.443     +2.460     +0.259    +3.136      +0.112
u_lane2  pkt    +5.734      +0.349     +2.810     +0.122    +2.888      +0.101
u_lane2  scan   +4.519      +0.577     +1.647     +0.321    +2.821      +0.116
u_lane2  rst_n  +5.546      +0.530     +2.380     +0.221    +3.156      +0.298
u_lane3  bin    +5.288      +0.606     +2.194     +0.286    +2.857      +0.263
u_lane3  wr     +5.464      +0.481     +2.274     +0.246    +3.190      +0.225
u_lane3  blk    +5.662      +0.452     +2.335     +0.161    +2.965      +0.270
u_lane3  rd     +5.633      +0.490     +2.325     +0.204    +3.076      +0.120
u_lane3  done   +5.693      +0.457     +2.465     +0.112    +3.131      +0.124
u_lane3  pkt    +5.754      +0.415     +2.652     +0.083    +2.865      +0.109
u_lane3  scan   +4.459      +0.575     +1.581     +0.406    +2.862      +0.114
u_lane3  rst_n  +5.613      +0.455     +2.464     +0.151    +3.149      +0.304
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, slow corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +36.717     +1.090     +13.950    +0.415    +21.700     +0.548
u_lane0  wr     +36.237     +1.208     +13.631    +0.458    +22.302     +0.640
u_lane0  blk    +36.385     +1.167     +13.641    +0.460    +21.812     +0.583
u_lane0  rd     +36.340     +1.200     +13.625    +0.667    +22.080     +0.435
u_lane0  done   +37.217     +1.139     +14.720    +0.526    +22.188     +0.470
u_lane0  pkt    +35.169     +1.130     +13.591    +0.710    +21.534     +0.382
u_lane0  scan   +17.000     +0.963     +2.310     +0.472    +14.582     +0.462
u_lane0  rst_n  +36.557     +1.135     +15.163    +0.446    +21.394     +0.689
u_lane1  bin    +36.684     +1.063     +14.005    +0.399    +21.703     +0.550
u_lane1  wr     +36.496     +1.574     +14.083    +0.801    +22.246     +0.694
u_lane1  blk    +36.693     +1.193     +14.065    +0.472    +21.776     +0.576
u_lane1  rd     +35.937     +1.085     +13.405    +0.581    +22.065     +0.436
u_lane1  done   +37.119     +1.055     +14.599    +0.550    +22.080     +0.473
u_lane1  pkt    +35.406     +1.322     +13.412    +0.780    +21.611     +0.413
u_lane1  scan   +16.737     +0.947     +2.448     +0.472    +14.289     +0.467
u_lane1  rst_n  +36.405     +1.288     +15.010    +0.571    +21.376     +0.698
u_lane2  bin    +35.880     +1.693     +13.371    +0.998    +21.563     +0.531
u_lane2  wr     +36.209     +1.313     +13.617    +0.592    +22.278     +0.674
u_lane2  blk    +36.377     +1.231     +13.691    +0.560    +21.803     +0.564
u_lane2  rd     +36.571     +1.435     +13.876    +0.703    +22.152     +0.466
u_lane2  done   +36.736     +1.348     +13.906    +0.807    +22.232     +0.439
u_lane2  pkt    +36.763     +1.020     +15.008    +0.514    +21.669     +0.367
u_lane2  scan   +17.069     +1.095     +2.643     +0.608    +14.319     +0.480
u_lane2  rst_n  +36.267     +1.407     +14.865    +0.696    +21.381     +0.690
u_lane3  bin    +35.572     +1.732     +13.482    +0.939    +21.566     +0.671
u_lane3  wr     +35.771     +1.445     +13.487    +0.678    +22.285     +0.745
u_lane3  blk    +36.344     +1.245     +13.630    +0.591    +21.735     +0.593
u_lane3  rd     +36.291     +1.513     +13.635    +0.724    +22.149     +0.425
u_lane3  done   +36.463     +1.326     +14.036    +0.478    +22.059     +0.468
u_lane3  pkt    +36.835     +1.197     +14.614    +0.385    +21.595     +0.396
u_lane3  scan   +16.977     +1.145     +2.489     +0.639    +14.464     +0.476
u_lane3  rst_n  +36.344     +1.303     +14.987    +0.588    +21.357     +0.715
=======  =====  ==========  =========  =========  ========  ==========  =========

Scan shift, fast corner: worst slack through each port group and each side's
margin against the lane's budgets (ns).

=======  =====  ==========  =========  =========  ========  ==========  =========
lane     group  setup flat  hold flat  setup top  hold top  setup lane  hold lane
=======  =====  ==========  =========  =========  ========  ==========  =========
u_lane0  bin    +38.625     +0.377     +15.228    +0.076    +22.957     +0.161
u_lane0  wr     +38.406     +0.428     +15.042    +0.198    +23.256     +0.194
u_lane0  blk    +38.508     +0.422     +15.049    +0.114    +23.043     +0.183
u_lane0  rd     +38.505     +0.396     +15.082    +0.209    +23.119     +0.125
u_lane0  done   +38.802     +0.389     +15.498    +0.138    +23.181     +0.123
u_lane0  pkt    +38.042     +0.443     +15.102    +0.324    +22.905     +0.108
u_lane0  scan   +18.745     +0.480     +3.372     +0.209    +15.343     +0.205
u_lane0  rst_n  +38.558     +0.394     +15.680    +0.093    +22.879     +0.301
u_lane1  bin    +38.594     +0.372     +15.219    +0.081    +22.957     +0.161
u_lane1  wr     +38.616     +0.537     +15.316    +0.299    +23.239     +0.211
u_lane1  blk    +38.653     +0.406     +15.286    +0.099    +23.034     +0.196
u_lane1  rd     +38.344     +0.385     +14.988    +0.225    +23.110     +0.127
u_lane1  done   +38.782     +0.367     +15.490    +0.165    +23.196     +0.124
u_lane1  pkt    +38.055     +0.474     +15.043    +0.315    +22.928     +0.117
u_lane1  scan   +18.682     +0.470     +3.425     +0.205    +15.256     +0.263
u_lane1  rst_n  +38.498     +0.453     +15.615    +0.141    +22.874     +0.301
u_lane2  bin    +38.230     +0.525     +14.918    +0.327    +22.914     +0.154
u_lane2  wr     +38.393     +0.450     +15.035    +0.233    +23.247     +0.204
u_lane2  blk    +38.463     +0.490     +15.119    +0.185    +23.041     +0.187
u_lane2  rd     +38.553     +0.477     +15.171    +0.191    +23.136     +0.137
u_lane2  done   +38.617     +0.443     +15.260    +0.259    +23.194     +0.112
u_lane2  pkt    +38.592     +0.349     +15.610    +0.122    +22.946     +0.101
u_lane2  scan   +18.805     +0.577     +3.504     +0.297    +15.250     +0.246
u_lane2  rst_n  +38.404     +0.530     +15.520    +0.221    +22.874     +0.298
u_lane3  bin    +38.146     +0.606     +14.994    +0.286    +22.915     +0.263
u_lane3  wr     +38.322     +0.481     +15.074    +0.246    +23.248     +0.225
u_lane3  blk    +38.520     +0.452     +15.135    +0.161    +23.023     +0.270
u_lane3  rd     +38.491     +0.490     +15.125    +0.204    +23.134     +0.120
u_lane3  done   +38.551     +0.457     +15.265    +0.112    +23.189     +0.124
u_lane3  pkt    +38.612     +0.415     +15.452    +0.083    +22.923     +0.109
u_lane3  scan   +18.745     +0.575     +3.438     +0.287    +15.291     +0.198
u_lane3  rst_n  +38.471     +0.455     +15.604    +0.151    +22.867     +0.304
=======  =====  ==========  =========  =========  ========  ==========  =========

Worst margin of each side over the four lanes and the four runs (ns):

=====  =====  ========  ====================================  =========  =================================
group  check  top side  where                                 lane side  where
=====  =====  ========  ====================================  =========  =================================
bin    setup  +0.570    u_lane2/bin_magnitude[12], func slow  +1.505     u_lane2/bin_valid, func slow
bin    hold   +0.076    u_lane0/bin_valid, func fast          +0.154     u_lane2/bin_ready, func fast
wr     setup  +0.687    u_lane3/wr_valid, func slow           +2.188     u_lane1/wr_valid, func slow
wr     hold   +0.198    u_lane0/wr_data[47], func fast        +0.194     u_lane0/wr_data[58], func fast
blk    setup  +0.830    u_lane3/blk_state[29], func slow      +1.677     u_lane3/blk_valid, func slow
blk    hold   +0.099    u_lane1/blk_state[40], func fast      +0.183     u_lane0/blk_ready, func fast
rd     setup  +0.605    u_lane1/rd_bank[0], func slow         +2.007     u_lane1/rd_ready, func slow
rd     hold   +0.191    u_lane2/rd_data[12], func fast        +0.120     u_lane3/rd_row[0], func fast
done   setup  +1.106    u_lane2/done_valid, func slow         +2.001     u_lane3/done_block, func slow
done   hold   +0.112    u_lane3/done_ready, func fast         +0.112     u_lane2/done_state[28], func fast
pkt    setup  +0.612    u_lane1/pkt_data[12], func slow       +1.476     u_lane0/pkt_ready, func slow
pkt    hold   +0.083    u_lane3/pkt_ready, func fast          +0.101     u_lane2/pkt_data[3], func fast
scan   setup  +0.453    u_lane0/scan_out[1], func slow        +1.860     u_lane1/scan_out[0], func slow
scan   hold   +0.205    u_lane1/scan_in[0], shift fast        +0.098     u_lane0/scan_in[1], func fast
rst_n  setup  +1.725    u_lane2/rst_n, func slow              +1.639     u_lane3/rst_n, func slow
rst_n  hold   +0.093    u_lane0/rst_n, func fast              +0.298     u_lane2/rst_n, func fast
=====  =====  ========  ====================================  =========  =================================
