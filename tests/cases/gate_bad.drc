violation type: Short
    srcs: net1 net2
    bbox = ( 1, 1 ) - ( 2, 2 ) on Layer M3
