# Pin moves of the CONTROL and ID read-back change on release 2.0's final layout: cell, pin, net.
# A net that release 2.0 lacks is created. Existing nets, by function in release 2.0's netlist:
#   _024893_ execute_read, _060689_ ring reset released, _060886_ address is not CONTROL,
#   _060887_ address is not ID, _035680_ apply_waiting, _030944_ applied,
#   _078319_ _078313_ _078321_ _078036_ next state of ring_out_data[0] to [3]

# READ SELECTS
spare_x117_y083_nand2x1 A   _024893_
spare_x117_y083_nand2x1 B   _060689_
spare_x117_y083_nand2x1 Y   readback_select_n
spare_x117_y083_nor2x1  A   _060886_
spare_x117_y083_nor2x1  B   readback_select_n
spare_x117_y083_nor2x1  Y   readback_control
spare_x117_y083_aoi21x1 A1  _060887_
spare_x117_y083_aoi21x1 A2  _060887_
spare_x117_y083_aoi21x1 B   readback_select_n
spare_x117_y083_aoi21x1 Y   readback_id

# ID BIT 0 CLEARED
spare_x117_y083_oai21x1 A1  _060887_
spare_x117_y083_oai21x1 A2  readback_select_n
spare_x117_y083_oai21x1 B   _078319_
spare_x117_y083_oai21x1 Y   readback_data0_n
spare_x117_y083_invx2   A   readback_data0_n
spare_x117_y083_invx2   Y   readback_data0
u_config_ring.ring_out_data[0]$_SDFFE_PP0P_ D readback_data0

# ID BIT 1 SET
# Release 2.0 reads 0 in this bit whenever the ID select is high, so an exclusive OR sets it.
spare_x117_y083_xor2x1  A   _078313_
spare_x117_y083_xor2x1  B   readback_id
spare_x117_y083_xor2x1  Y   readback_data1
u_config_ring.ring_out_data[1]$_SDFFE_PP0P_ D readback_data1

# CONTROL BIT 2, APPLY WAITING
spare_x117_y083_ao22x1  A1  _078321_
spare_x117_y083_ao22x1  A2  _078321_
spare_x117_y083_ao22x1  B1  readback_control
spare_x117_y083_ao22x1  B2  _035680_
spare_x117_y083_ao22x1  Y   readback_data2
u_config_ring.ring_out_data[2]$_SDFFE_PP0P_ D readback_data2

# CONTROL BIT 3, APPLIED
spare_x136_y083_ao22x1  A1  _078036_
spare_x136_y083_ao22x1  A2  _078036_
spare_x136_y083_ao22x1  B1  readback_control
spare_x136_y083_ao22x1  B2  _030944_
spare_x136_y083_ao22x1  Y   readback_data3
u_config_ring.ring_out_data[3]$_SDFFE_PP0P_ D readback_data3
