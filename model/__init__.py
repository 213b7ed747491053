import os

# pin the math libraries to one thread before numpy loads, so runs repeat exactly
for _variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(_variable, "1")
