# Data of the three handshakes in releases 1.0 to 1.7, whose held fields
# share the reset of the side that holds them

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_data", "u_ring_node.access_write"]
reason = "register access held by the ring node while its request is high, and taken by the register block only after the synchronized request; a ring reset clears the fields with the request, so an access that the register block takes at that moment can mix old and cleared bits"

[[crossing]]
scheme = "qualified"
from = ["u_dsp_regs.read_data", "u_dsp_regs.status", "u_smp_regs.read_data", "u_smp_regs.status"]
reason = "read data and status held by the register block while its acknowledge is high, and taken by the ring node only after the synchronized acknowledge; a reset of the register block's domain clears them with the acknowledge, so the ring node can take the cleared values"

[[crossing]]
scheme = "qualified"
from = ["u_burst_writer.waiting_word"]
reason = "schedule word held by burst_writer while its request is high, and taken by burst_timer only after the synchronized request; a core reset clears it with the request, so burst_timer can take the cleared word"
