# Cheaha-NMS: tests, flow and sign-off
#   make ci         what CI runs (about 20 minutes)
#   make test       model and unit tests
#   make bench      signoff's design and bench checks on both levels
#   make place      both levels through placement
#   make signoff    every level from a clean build to GDS, then signoff (hours)

NUM_THREADS ?= 4
PYTHON ?= python3
export NUM_THREADS

.PHONY: ci test model units bench place tables signoff

ci:
	bash tests/ci.sh

test: model units

model:
	$(PYTHON) -m pytest -q tests/model

units:
	bash tests/tile/run.sh
	bash tests/front_end/run.sh
	bash tests/back_end/run.sh
	bash tests/reg_block/run.sh
	bash tests/cmax_latency/run.sh

tables:
	$(PYTHON) model/gen_tables.py
	$(PYTHON) tb/gen_vectors.py
	$(PYTHON) tb/gen_tile_vectors.py

bench:
	signoff run signoff/iou_tile.toml --only lock,design,bench --out build/signoff-bench/iou_tile
	signoff run signoff/nms_top.toml --only lock,design,bench --out build/signoff-bench/nms_top

place:
	$(MAKE) -f flow/Makefile LEVEL=iou_tile place abstract
	$(MAKE) -f flow/Makefile LEVEL=nms_top place

signoff:
	bash tests/signoff.sh

# hand-off views and manifest from the build that make signoff leaves
include flow/handoff.mk
