WORK ?= $(CURDIR)/../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300
export THREADS TIME_LIMIT

CHECK = ./check.sh $(WORK)

.PHONY: all codebook lane alternatives

all: codebook lane

codebook:
	$(CHECK) codebook codebook.m pass
	$(CHECK) codebook_no_credit_check codebook.m 'invariant "credits" failed' FAULT=1
	$(CHECK) codebook_uneven_latency codebook.m 'two returns to one lane in a cycle' FAULT=2
	$(CHECK) codebook_write_not_blocking codebook.m 'wrong vector returned' FAULT=3
	$(CHECK) codebook_loser_dropped codebook.m 'invariant "ownership" failed' FAULT=4
	$(CHECK) codebook_three_lanes codebook.m 'invariant "other lanes wait within the bound" failed' LANES=3 WAIT_BOUND=4

lane:
	$(CHECK) lane lane.m pass
	$(CHECK) lane_no_s1_bypass lane.m 'compare sees a CDF other than the updates up to n-2' FAULT=4
	$(CHECK) lane_no_s2_bypass lane.m 'compare sees a CDF other than the updates up to n-2' FAULT=1
	$(CHECK) lane_no_s3_bypass lane.m 'adaptation base other than the updates up to n-1' FAULT=5
	$(CHECK) lane_selects_not_held lane.m 'read of undefined value in update|other than the updates up to' FAULT=2
	$(CHECK) lane_write_not_held lane.m 'other than the updates up to' FAULT=3
	$(CHECK) lane_one_word_buffer lane.m 'deadlock' DEPTH=1
	$(CHECK) lane_band_order lane.m 'deadlock' ORDER=2

# design choices that the specification leaves open, each expected to pass
alternatives:
	$(CHECK) lane_exact_hold_test lane.m pass HOLD_TEST=1
	$(CHECK) lane_worst_case_hold_test lane.m pass HOLD_TEST=2
	$(CHECK) lane_two_word_buffer lane.m pass DEPTH=2
	$(CHECK) lane_consumption_order lane.m pass ORDER=1
	$(CHECK) codebook_depth_3 codebook.m pass DEPTH=3
