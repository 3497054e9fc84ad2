# Data of the three handshakes in release 1.8. The held fields have no
# reset, so they stay as given until the holding side starts the next
# transfer, which it does only after the other side's synchronized handshake
# signal has fallen.

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_data", "u_ring_node.access_write"]
reason = "register access loaded by the ring node with its request and held, through a ring reset too, until the next launch on the channel; the register block takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_dsp_regs.read_data", "u_dsp_regs.status", "u_smp_regs.read_data", "u_smp_regs.status"]
reason = "read data and status loaded by the register block with its acknowledge and held, through a reset of its domain too, until the next access; the ring node takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_burst_writer.waiting_word", "u_burst_timer.sched_passed"]
reason = "schedule word loaded by burst_writer before its request, and the passed flag loaded by burst_timer with its acknowledge, each held through a reset of its domain until the next word; burst_timer takes the word only after the synchronized request and burst_writer the flag only after the synchronized acknowledge"
