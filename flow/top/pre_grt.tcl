# Before global routing of kdet_top
#
# M6 carries the grid's straps every 2.16 um over the SRAMs, which the
# router already counts as blockage, and the platform's adjustment takes a
# further 25% of what is left. kdet_top 13 ended with one gcell over by one
# track on M6 in the LLR merge's corner, and the incremental routes after
# repair then spent over 25 minutes in maze routing on it. The router itself
# proposed 16% (GRT-0704).
set_global_routing_layer_adjustment M6 0.16
