# Place and route tool, run options and thread count

PNR_THREADS ?= 4
PNR := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# clock tree, routing and finish, which take a whole share of the machine
PNR_LATE_THREADS ?= 8
PNR_LATE := laypnr -no_init -no_splash -exit -threads $(PNR_LATE_THREADS)
