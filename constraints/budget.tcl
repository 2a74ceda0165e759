# Channel partition port budgets, in ns of each vclk cycle that the top takes
#
# A row gives a partition port, its direction and the time left to the top: the partition's
# input or output delay on that port. The partition closes against these figures, and the top
# must launch or capture every one of them within the same time in all four contexts.

# Rebudgeted once from the flat run of R2. The cfg and bist buses of u_chan0 and u_chan1 cross most
# of the die from the hub and the BIST controller at the east end and took up to 4.13 ns there, so
# the top gets 4.2 ns on their inputs and 4.4 ns on the cfg outputs. rst_n took 2.14 ns at most and
# gives 0.8 ns back to the partition, whose worst path it was. The others had at least 0.6 ns spare.

set partition_budget {
    adc_data    input   3.2
    rst_n       input   2.5
    cfg_valid   input   4.2
    cfg_write   input   4.2
    cfg_addr    input   4.2
    cfg_wdata   input   4.2
    cfg_ack     output  4.4
    cfg_rdata   output  4.4
    pix_valid   output  3.3
    pix_data    output  3.3
    pix_sol     output  3.3
    pix_eol     output  3.3
    pix_sof     output  3.3
    bist_mode   input   4.2
    bist_valid  input   4.2
    bist_write  input   4.2
    bist_addr   input   4.2
    bist_data   input   4.2
    bist_fail   output  3.3
    bist_ready  output  3.3
}
