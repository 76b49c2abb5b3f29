# The router's repair buffers reset nets and block inputs against crosstalk,
# which no limit of the project asks for. On the reset nets into the SRAM
# wrappers its ECO rounds strung up to 30 buffers and missed recovery by 3.3 ns.
set_signoff_parts -noise_cures 0
