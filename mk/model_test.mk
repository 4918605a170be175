# Reference model unit tests, one thread for NumPy and a five-minute limit (a CI
# run beside place-and-route runs once took over two minutes)
.PHONY: model-test
model-test:
	OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 timeout 300 $(PYTHON) -m pytest -q -p no:cacheprovider tests/model

CI_TARGETS += model-test
