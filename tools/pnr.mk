# Place and route tool, run options and thread count

PNR_THREADS ?= 4
PNR := laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)
