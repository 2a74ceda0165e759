# Channel partition port budgets, in ns of each vclk cycle that the top takes
#
# A row gives a partition port, its direction and the time left to the top: the partition's
# input or output delay on that port. The partition closes against these figures, and the top
# must launch or capture every one of them within the same time in all four contexts.

set partition_budget {
    adc_data    input   3.2
    rst_n       input   3.3
    cfg_valid   input   3.3
    cfg_write   input   3.3
    cfg_addr    input   3.3
    cfg_wdata   input   3.3
    cfg_ack     output  3.3
    cfg_rdata   output  3.3
    pix_valid   output  3.3
    pix_data    output  3.3
    pix_sol     output  3.3
    pix_eol     output  3.3
    pix_sof     output  3.3
    bist_mode   input   3.3
    bist_valid  input   3.3
    bist_write  input   3.3
    bist_addr   input   3.3
    bist_data   input   3.3
    bist_fail   output  3.3
    bist_ready  output  3.3
}
