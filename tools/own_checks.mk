# Simulator command lines of the project's own checks (scripts/scripts.mk)
#
# The scripts fill in the fields in braces. Gate-level runs add OWN_SIM_GATES,
# and the power runs OWN_SIM_RANDOM_INIT, which starts every flop of the
# kit's cell models at a random value as a real chip does.

OWN_SIM_THREADS ?= 2

export OWN_SIM_RUN = poppy sim --timescale 1ns/1ps --threads $(OWN_SIM_THREADS) --seed {seed} -f {files} --top {top}
export OWN_SIM_LIBRARY = -v {file}
export OWN_SIM_GATES = -nospecify
export OWN_SIM_RANDOM_INIT = -initreg random:{seed}
export OWN_SIM_INCLUDE = +incdir+{dir}
