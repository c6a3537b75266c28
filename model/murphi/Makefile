WORK ?= $(CURDIR)/../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300
export THREADS TIME_LIMIT

CHECK = ./check.sh $(WORK)

# revision b sizes: every lane on one bank, and bands of 68 symbols on
# three contexts
CODEBOOK_B = REVISION=2 LANES=4 BANKS=1 QUIET_LOADS=1 DRAIN_CHECK=0
LANE_B = REVISION=2 CONTEXTS=3 SYMBOLS=17

# revision c at the size of revision b, which takes one context past the
# steps at 16 and 48 uses and on to the saturation
LANE_C = REVISION=3 CONTEXTS=3 SYMBOLS=17

.PHONY: all codebook lane codebook_b lane_b lane_c alternatives

all: codebook lane codebook_b lane_b lane_c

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

codebook_b:
	$(CHECK) codebook_b codebook.m pass $(CODEBOOK_B)
	$(CHECK) codebook_b_drains codebook.m pass REVISION=2 LANES=3 BANKS=1 QUIET_LOADS=1
	$(CHECK) codebook_b_fixed_priority codebook.m 'invariant "other lanes wait within the bound" failed' REVISION=1 LANES=4 BANKS=1 QUIET_LOADS=1 DRAIN_CHECK=0 WAIT_BOUND=3
	$(CHECK) codebook_b_ties_to_higher_lane codebook.m 'grant to a request other than the oldest' $(CODEBOOK_B) FAULT=5
	$(CHECK) codebook_b_one_bit_wait_count codebook.m 'grant to a request other than the oldest' $(CODEBOOK_B) FAULT=6
	$(CHECK) codebook_b_one_bit_wait_count_bound codebook.m 'invariant "every request granted within three cycles of its wait start" failed' $(CODEBOOK_B) FAULT=6 ORDER_CHECK=0
	$(CHECK) codebook_b_wait_from_offer codebook.m 'grant to a request other than the oldest' $(CODEBOOK_B) FAULT=7
	$(CHECK) codebook_b_read_meets_write codebook.m 'invariant "every request granted within three cycles of its wait start" failed' $(CODEBOOK_B) QUIET_LOADS=0

lane_b:
	$(CHECK) lane_b lane.m pass $(LANE_B)
	$(CHECK) lane_b_no_s1_count_bypass lane.m 'rate class other than that of the uses up to n' $(LANE_B) FAULT=6 COUNT_CHECK=0
	$(CHECK) lane_b_no_s2_count_bypass lane.m 'rate class other than that of the uses up to n' $(LANE_B) FAULT=7 COUNT_CHECK=0
	$(CHECK) lane_b_previous_use_missed lane.m 'rate class other than that of the uses up to n' $(LANE_B) FAULT=8 COUNT_CHECK=0
	$(CHECK) lane_b_own_use_missed lane.m 'rate class other than that of the uses up to n' $(LANE_B) FAULT=9
	$(CHECK) lane_b_count_select_not_held lane.m 'read of undefined value in count_s3|other than' $(LANE_B) FAULT=10
	$(CHECK) lane_b_count_check lane.m 'use count other than the uses up to n' $(LANE_B) FAULT=8

lane_c:
	$(CHECK) lane_c lane.m pass $(LANE_C)
	$(CHECK) lane_c_upper_step_at_saturation lane.m 'rate class other than that of the uses up to n' $(LANE_C) S2_UPPER_STEP=64
	$(CHECK) lane_c_lower_step_of_revision_b lane.m 'rate class other than that of the uses up to n' $(LANE_C) S2_STEP=8
	$(CHECK) lane_c_upper_step_late lane.m 'rate class other than that of the uses up to n' $(LANE_C) S2_UPPER_STEP=49
	$(CHECK) lane_c_upper_step_early lane.m 'rate class other than that of the uses up to n' $(LANE_C) S2_UPPER_STEP=47
	$(CHECK) lane_c_lower_step_late lane.m 'rate class other than that of the uses up to n' $(LANE_C) S2_STEP=17
	$(CHECK) lane_c_lower_step_early lane.m 'rate class other than that of the uses up to n' $(LANE_C) S2_STEP=15
	$(CHECK) lane_c_no_s1_count_bypass lane.m 'rate class other than that of the uses up to n' $(LANE_C) FAULT=6 COUNT_CHECK=0
	$(CHECK) lane_c_no_s2_count_bypass lane.m 'rate class other than that of the uses up to n' $(LANE_C) FAULT=7 COUNT_CHECK=0
	$(CHECK) lane_c_previous_use_missed lane.m 'rate class other than that of the uses up to n' $(LANE_C) FAULT=8 COUNT_CHECK=0
	$(CHECK) lane_c_own_use_missed lane.m 'rate class other than that of the uses up to n' $(LANE_C) FAULT=9
	$(CHECK) lane_c_count_select_not_held lane.m 'read of undefined value in count_s3|other than' $(LANE_C) FAULT=10
	$(CHECK) lane_c_short_band lane.m 'cover "upper step through the s1 bypass" not hit' REVISION=3 CONTEXTS=3 SYMBOLS=12

# design choices that the specification leaves open, each expected to pass
alternatives:
	$(CHECK) lane_exact_hold_test lane.m pass HOLD_TEST=1
	$(CHECK) lane_worst_case_hold_test lane.m pass HOLD_TEST=2
	$(CHECK) lane_two_word_buffer lane.m pass DEPTH=2
	$(CHECK) lane_consumption_order lane.m pass ORDER=1
	$(CHECK) codebook_depth_3 codebook.m pass DEPTH=3
