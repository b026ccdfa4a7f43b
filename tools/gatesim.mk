# the bench on the netlists, in four states from an unknown start; the netlists carry no delays, so the kit's
# specify blocks are left out
GATESIM_SIM := poppy sim --threads 4 --build-threads 4 -nospecify --error-exit 1
