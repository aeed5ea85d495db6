# Murphi models of the ordering

BUILD ?= ../build/model
TIME_LIMIT ?= 300
export BUILD TIME_LIMIT

CHECK := ./check_model.sh
FOUR_ENTRIES := READ_ENTRIES=4 WRITES_IN_FLIGHT=3 ERRORS=false PORT_STALLS=false

.PHONY: model messages pipeline pipeline-writes pipeline-skid pipeline-four pipeline-unordered port-order

model: messages pipeline pipeline-writes pipeline-skid pipeline-four pipeline-unordered
	@echo "model: all runs gave the expected result"

messages:
	$(CHECK) lcm_messages.m messages pass

pipeline:
	$(CHECK) lcm_pipeline.m pipeline pass

pipeline-writes:
	$(CHECK) lcm_pipeline.m pipeline-writes pass WRITES_IN_FLIGHT=3 ERRORS=false

pipeline-skid:
	$(CHECK) lcm_pipeline.m pipeline-skid pass READ_ENTRIES=2 WRITES_IN_FLIGHT=6 ERRORS=false PORT_STALLS=false

pipeline-four:
	$(CHECK) lcm_pipeline.m pipeline-four pass $(FOUR_ENTRIES)

# The rule without acceptance order must return a stale read.
pipeline-unordered:
	$(CHECK) lcm_pipeline.m pipeline-unordered "stale read" $(FOUR_ENTRIES) SPECIFIED_RULE=false

# Read data chosen by a wrapping order number leaves out of order after a long port stall.
port-order:
	$(CHECK) lcm_pipeline.m port-order "read data left out of acceptance order" READ_ENTRIES=4 ERRORS=false
