common_SOURCES = rtl/common/spol_pkg.sv $(filter-out rtl/common/spol_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))

chan_SOURCES = $(common_SOURCES) $(sort $(wildcard rtl/chan/*.sv))
chan_TOP = chan
chan_BLACKBOXES =

spol_SOURCES = $(common_SOURCES) $(sort $(wildcard rtl/chan/*.sv)) $(sort $(wildcard rtl/spol/*.sv))
spol_TOP = spol
spol_BLACKBOXES = chan
