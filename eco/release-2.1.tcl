# Release 2.1 counter clear on the release 2.0 layout

# The nets that the change taps, as release 2.0's routed netlist names them:
#   _036833_  header bits 7 to 3 all 0          _009924_  header bit 2
#   _009923_  header bit 1                      _006590_  header bit 0, inverted
#   _009932_  header bit 10 (write)             _036855_  data flit taken by a consumed message
#   _037367_  held word loads                   _037366_  held word keeps
#   _027987_  request of the iteration word     _006668_  core out of reset, inverted, in the ring domain
#   _010243_  ring reset, active high           _037356_  capture of the iteration word in the core
#   _009170_  acknowledge, inverted             _010246_  core reset, active low

# Decode a consumed write to CLEAR
eco_net clear_address
eco_cell clear_address_and AND4x1_ASAP7_75t_L {A _036833_ B _009924_ C _009923_ D _006590_ Y clear_address}
eco_net clear_take
eco_cell clear_take_and AND2x2_ASAP7_75t_L {A _036855_ B _009932_ Y clear_take}
eco_net clear_write
eco_cell clear_write_and AND2x2_ASAP7_75t_L {A clear_address B clear_take Y clear_write}

# Drop the request in a ring reset and while the core is in reset
eco_net clear_dead
eco_cell clear_dead_or OR2x2_ASAP7_75t_L {A _006668_ B _010243_ Y clear_dead}
eco_net clear_alive
eco_cell clear_alive_inv INVx1_ASAP7_75t_L {A clear_dead Y clear_alive}

# Hold the request until a word with a rising request loads it
eco_net clear_request_n
eco_net clear_rising
eco_cell clear_rising_nor NOR2x1_ASAP7_75t_L {A _037366_ B _027987_ Y clear_rising}
eco_net clear_keep
eco_cell clear_keep_nor NOR2x1_ASAP7_75t_L {A clear_request_n B clear_rising Y clear_keep}
eco_net clear_request_next
eco_cell clear_request_oa OA22x2_ASAP7_75t_L {A1 clear_write A2 clear_keep B1 clear_alive B2 clear_alive Y clear_request_next}
eco_flop u_ring.clear_request_q DFFHQNx1_ASAP7_75t_L clear_request_next QN clear_request_n ring_clk

# Carry the request beside the held word
eco_net clear_request
eco_cell clear_request_inv INVx1_ASAP7_75t_L {A clear_request_n Y clear_request}
eco_net held_clear_n
eco_net held_clear
eco_cell held_clear_inv INVx1_ASAP7_75t_L {A held_clear_n Y held_clear}
eco_net held_clear_next
eco_cell held_clear_ao AO22x1_ASAP7_75t_L {A1 _037367_ A2 clear_request B1 _037366_ B2 held_clear Y held_clear_next}
eco_flop u_ring.held_clear_q DFFHQNx1_ASAP7_75t_L held_clear_next QN held_clear_n ring_clk

# Arm the core at its first capture after reset
eco_net clear_armed_n
eco_net clear_armed
eco_cell clear_armed_inv INVx1_ASAP7_75t_L {A clear_armed_n Y clear_armed}
eco_net clear_armed_next
eco_cell clear_armed_oa OA22x2_ASAP7_75t_L {A1 clear_armed A2 _037356_ B1 _010246_ B2 _010246_ Y clear_armed_next}
eco_flop u_ring.clear_armed_q DFFHQNx1_ASAP7_75t_L clear_armed_next QN clear_armed_n clk

# Clear on a captured rising word with the bit set. At a capture the
# synchronized request is the inverse of the acknowledge.
eco_net clear_n
eco_net clear_next
eco_cell clear_and AND4x1_ASAP7_75t_L {A _037356_ B held_clear C _009170_ D clear_armed Y clear_next}
eco_flop u_ring.clear_q DFFHQNx1_ASAP7_75t_L clear_next QN clear_n clk
