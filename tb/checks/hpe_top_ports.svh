// Lane port connections of hpe_top to arrays of the testbench, by lane number.
`define HPE_LANE_PORTS(L) \
    .rx``L``_tvalid (rx_tvalid[L]), \
    .rx``L``_tready (rx_tready[L]), \
    .rx``L``_tdata  (rx_tdata[L]), \
    .rx``L``_tkeep  (rx_tkeep[L]), \
    .rx``L``_tuser  (rx_tuser[L]), \
    .rx``L``_tlast  (rx_tlast[L]), \
    .tx``L``_tvalid (tx_tvalid[L]), \
    .tx``L``_tready (tx_tready[L]), \
    .tx``L``_tdata  (tx_tdata[L]), \
    .tx``L``_tkeep  (tx_tkeep[L]), \
    .tx``L``_tuser  (tx_tuser[L]), \
    .tx``L``_tlast  (tx_tlast[L])
