# Simulator of the released bench on the ECO's sources or netlist

# Sources and netlists alike run on the kit's cell models without their timing, as in the scan
# checks, and the SRAM model behaves only with FUNCTIONAL defined.
RELEASED_BENCH_SIM := poppy sim -nospecify -DFUNCTIONAL --threads 4 --build-threads 4 --top zsr_chip_tb
