# STATUS.error_seen and the ID revision, on the top's spare cells

# registers read by the change
signal parity0 u_core_registers.u_parity_count.increment_q[0]
signal parity1 u_core_registers.u_parity_count.increment_q[1]
signal parity2 u_core_registers.u_parity_count.increment_q[2]
signal notice0 u_core_registers.u_notice_error_count.increment_q[0]
signal notice1 u_core_registers.u_notice_error_count.increment_q[1]
signal notice2 u_core_registers.u_notice_error_count.increment_q[2]
signal ingress0 u_core_registers.u_ingress_error_count.increment_q[0]
signal ingress1 u_core_registers.u_ingress_error_count.increment_q[1]
signal ingress2 u_core_registers.u_ingress_error_count.increment_q[2]
signal completion0 u_core_registers.u_completion_error_count.increment_q[0]
signal completion1 u_core_registers.u_completion_error_count.increment_q[1]
signal completion2 u_core_registers.u_completion_error_count.increment_q[2]
signal running registers_rst_n

# register address of the bridge's head request, bits 10:2
define head u_request_fifo.read_binary_q[0]
signal address2 (head & u_request_fifo.entry[1][8]) | (~head & u_request_fifo.entry[0][8])
signal address3 (head & u_request_fifo.entry[1][9]) | (~head & u_request_fifo.entry[0][9])
signal address4 (head & u_request_fifo.entry[1][10]) | (~head & u_request_fifo.entry[0][10])
signal address5 (head & u_request_fifo.entry[1][11]) | (~head & u_request_fifo.entry[0][11])
define address6 (head & u_request_fifo.entry[1][12]) | (~head & u_request_fifo.entry[0][12])
define address7 (head & u_request_fifo.entry[1][13]) | (~head & u_request_fifo.entry[0][13])
define address8 (head & u_request_fifo.entry[1][14]) | (~head & u_request_fifo.entry[0][14])
define address9 (head & u_request_fifo.entry[1][15]) | (~head & u_request_fifo.entry[0][15])
signal address10 (head & u_request_fifo.entry[1][16]) | (~head & u_request_fifo.entry[0][16])
# bits 9:6 are not wired apart in the layout, only their NOR
signal middle_low ~address6 & ~address7 & ~address8 & ~address9

# read data bits 1:0 of the ECO revision, as written into the response FIFO.
# A response is only written while init_done_q is set, and synthesis has
# folded that into STATUS bit 0, which reads as 1 here.
define upper ~address5 & ~address6 & ~address7 & ~address8 & ~address9 & ~address10
define at_control upper & ~address4 & ~address3 & address2
define at_status upper & ~address4 & address3 & ~address2
define at_memory upper & address4 & ~address3 & ~address2
define at_coherent upper & address4 & ~address3 & address2
define at_overflow upper & address4 & address3 & ~address2
define at_parity upper & address4 & address3 & address2
define at_notice ~address10 & ~address9 & ~address8 & ~address7 & ~address6 & address5 & ~address4 & ~address3 & ~address2
define at_ingress ~address10 & ~address9 & ~address8 & ~address7 & ~address6 & address5 & ~address4 & ~address3 & address2
define at_completion ~address10 & ~address9 & ~address8 & ~address7 & ~address6 & address5 & ~address4 & address3 & ~address2
signal read0 (at_control & u_core_registers.control_q[0]) | at_status | (at_memory & u_core_registers.u_memory_count.count_q[0]) | (at_coherent & u_core_registers.u_coherent_count.count_q[0]) | (at_overflow & u_core_registers.u_overflow_count.count_q[0]) | (at_parity & u_core_registers.u_parity_count.count_q[0]) | (at_notice & u_core_registers.u_notice_error_count.count_q[0]) | (at_ingress & u_core_registers.u_ingress_error_count.count_q[0]) | (at_completion & u_core_registers.u_completion_error_count.count_q[0])
signal read1 (at_control & u_core_registers.control_q[1]) | (at_memory & u_core_registers.u_memory_count.count_q[1]) | (at_coherent & u_core_registers.u_coherent_count.count_q[1]) | (at_overflow & u_core_registers.u_overflow_count.count_q[1]) | (at_parity & u_core_registers.u_parity_count.count_q[1]) | (at_notice & u_core_registers.u_notice_error_count.count_q[1]) | (at_ingress & u_core_registers.u_ingress_error_count.count_q[1]) | (at_completion & u_core_registers.u_completion_error_count.count_q[1])

# error_seen: set by a counting edge of the four error counters, cleared by the core reset
gate parity_counting nand3 !parity0 !parity1 !parity2
gate notice_counting nand3 !notice0 !notice1 !notice2
gate ingress_counting nand3 !ingress0 !ingress1 !ingress2
gate completion_counting nand3 !completion0 !completion1 !completion2
gate quiet_low nor2 parity_counting notice_counting
gate quiet_high nor2 ingress_counting completion_counting
gate counting nand2 quiet_low quiet_high
gate unset nor2 error_seen counting
gate error_seen_next nor2 unset !running
flop error_seen error_seen_next

# register select: bits 10:4 and 2 low, bit 3 high for STATUS and low for ID
gate low_a nor3 address2 address4 address5
gate low_b nor2 !middle_low address10
gate not_low nand2 low_a low_b
gate low inv not_low

# ID bit 0 becomes 1, STATUS bit 1 is error_seen
gate read0_new oai21 not_low address3 !read0
gate status_seen_n nand3 low address3 error_seen
gate read1_new nand2 !read1 status_seen_n
drive read0 read0_new
drive read1 read1_new
