#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# generate_cases.py  Lane and top test vector generator
# ------------------------------------------------------------------------------

# ==============================================================================
# Case file format
# ==============================================================================
#
# Each case is a folder tests/cases/<case>/ holding these $readmemh files.
#
# lane<L>_in.hex   one 36-bit word per core cycle, cycle 0 being the first
#                  cycle after reset release
#                    [31:0]  phy_data
#                    [32]    phy_valid (idle cycles carry data 0)
#                    [33]    the last bit of a listed codeword is in this word
# lane<L>_exp.hex  49 lines of 36 bits per listed codeword k, in the order of
#                  their last bits
#                    lines 0..46   output words 0..46
#                    lines 47, 48  words 0 and 1 when k is the first codeword
#                                  delivered after codeword lock
#                    [31:0]  out_data
#                    [34:32] out_type (0 control, 1 first of block, 2 uncorrectable)
#                    [35]    word 0 (out_cw_start), also set on line 47
# lane<L>_cw.hex   one 32-bit word per listed codeword
#                    [4:0]   bit of the PHY word holding its last bit
#                    [9:8]   decoder status (0 clean, 1 corrected, 2 uncorrectable)
#                    [11:10] corrected bytes
#                    [31:12] cycle holding its last bit
# meta.hex         32-bit words
#                    0        cycles
#                    1        codewords listed for lane 0
#                    2        mode of lane 0 (0 TBT3, 1 USB4)
#                    3        lanes used
#                    4        bonding mask (bit p for port p)
#                    5..8     skew of lanes 0..3 in cycles
#                    9..12    codewords listed for lanes 0..3
#                    13       mode mask (bit L set for a USB4 lane)
#                    14       valid pattern (0 every cycle, 1 165 in 256, 2 random)
#                    15       0
#                    16       segments S of lane 0
#                    17+2i    first cycle of segment i
#                    18+2i    segment flags, [0] core reset before it, [1] USB4
#
# A segment is a new link start at a new codeword position. A segment with
# the reset flag follows 16 idle cycles, and the bench holds core_rst_n low
# in the 8 cycles from 12 to 5 cycles before its first cycle.

import argparse
import os
import shutil
import sys

import numpy as np

import lane
import rs
import stream
import top
import vectors
from errors import CORRECTABLE_KINDS, UNCORRECTABLE_KINDS
from transmitter import CODEWORD_BITS, TBT3, USB4

TBT3_BLOCK = 66
USB4_BLOCK = 132
LEAD_CODEWORDS = {TBT3: 48, USB4: 36}
HUNT_CODEWORDS = {TBT3: 24, USB4: 12}
RESET_IDLE = 16
LATENCY_GAPS = 21
IDLE_LINK_CYCLES = 100


# ==============================================================================
# Schedules
# ==============================================================================

def latency_gaps(lead):
    # every gap length after both codeword phases, then an idle link
    gaps = {lead + position: position // 2 for position in range(2 * LATENCY_GAPS)}
    gaps[lead + 2 * LATENCY_GAPS] = IDLE_LINK_CYCLES
    return gaps, lead + 2 * LATENCY_GAPS + 7


def error_schedule(lead):
    errors = {}
    index = lead
    for repeat in range(4):
        for kind in CORRECTABLE_KINDS:
            errors[index] = kind
            index += 2
    for repeat in range(3):
        for kind in UNCORRECTABLE_KINDS:
            errors[index] = kind
            index += 2

    # three uncorrectable in a row keep codeword lock
    for run in range(2):
        for offset in range(3):
            errors[index + offset] = "three_bytes" if offset < 2 else "last_data_byte"
        index += 5

    # back-to-back correctable codewords
    for kind in ("two_bytes", "burst", "header", "byte"):
        errors[index] = kind
        index += 1
    return errors, index + 10


def sparse_errors(lead, codewords, step, seed):
    kinds = CORRECTABLE_KINDS
    return {index: kinds[(index * 7 + seed) % len(kinds)] for index in range(lead, codewords, step)}


def block_size(mode):
    return TBT3_BLOCK if mode == TBT3 else USB4_BLOCK


# ==============================================================================
# Lane cases
# ==============================================================================

def lane_lock(mode, blocks, codewords, seed):
    size = block_size(mode)
    lane_stream = stream.LaneStream()
    for position, block in enumerate(blocks):
        offset = (block * 29 + 5) % size if mode == TBT3 else (block * 53 + 7) % size
        lane_stream.add_segment(stream.Segment(
            mode, seed + block, block * size + offset, codewords,
            cut_bits=0, reset=position > 0, lead_idle=RESET_IDLE if position > 0 else 0))
    return [lane_stream], 0


def lane_latency(mode, seed):
    lead = LEAD_CODEWORDS[mode]
    gaps, codewords = latency_gaps(lead)
    lane_stream = stream.LaneStream()
    for position, first_start in enumerate((7 * 32, 20 * 32 + 5, 27 * 32 + 10, 33 * 32 + 15)):
        lane_stream.add_segment(stream.Segment(
            mode, seed + position, first_start, codewords, gaps=gaps,
            reset=position > 0, lead_idle=RESET_IDLE if position > 0 else 0))
    return [lane_stream], 0


def lane_errors(mode, seed, valid):
    errors, codewords = error_schedule(LEAD_CODEWORDS[mode])
    lane_stream = stream.LaneStream()
    lane_stream.add_segment(stream.Segment(mode, seed, 777, codewords, valid=valid, errors=errors))
    return [lane_stream], 0


def frames_to_lock_loss(lane_stream, old_first, restart):
    """Old-grid frames from the restart until four in a row are uncorrectable."""
    bits = np.concatenate([lane.pack_bits(word) for valid, word in zip(lane_stream.valid, lane_stream.data)
                           if valid])
    mode = lane_stream.segment_modes[-1]
    first = old_first + ((restart - old_first) // CODEWORD_BITS) * CODEWORD_BITS
    run = 0
    frames = 0
    while first + CODEWORD_BITS <= bits.size:
        frames += 1
        status, _, _ = lane.decode_codeword(bits[first:first + CODEWORD_BITS], mode)
        run = run + 1 if status == rs.UNCORRECTABLE else 0
        if run == 4:
            return frames
        first += CODEWORD_BITS
    raise ValueError("codeword lock is never lost after the restart")


def lane_relock(mode, seed):
    lead = LEAD_CODEWORDS[mode]
    hunt = HUNT_CODEWORDS[mode]
    size = block_size(mode)
    lane_stream = stream.LaneStream()

    # four uncorrectable codewords drop codeword lock, then relock
    errors = {lead + 10 + offset: "three_bytes" for offset in range(4)}
    lane_stream.add_segment(stream.Segment(mode, seed, 301, lead + 14 + hunt + 16,
                                           errors=errors, cut_bits=500))
    second_bits = sum(lane_stream.valid) * 32

    # restart at an unrelated bit position, so block lock is lost
    second_start = 1000
    lane_stream.add_segment(stream.Segment(mode, seed + 1, second_start, lead + 12, cut_bits=900))
    third_bits = sum(lane_stream.valid) * 32

    # restart on the same block grid, five blocks later in the codeword
    old_first = second_bits + second_start
    third_start = (old_first - third_bits + 5 * size) % CODEWORD_BITS
    spare = 40
    lane_stream.add_segment(stream.Segment(mode, seed + 2, third_start, hunt + 16 + spare))
    frames = frames_to_lock_loss(lane_stream, old_first, third_bits)
    if frames > spare:
        raise ValueError("codeword lock loss takes %d frames" % frames)
    return [lane_stream], 0


def lane_hunt_failure(mode, seed):
    # Every codeword stays uncorrectable through two full hunt rounds, so
    # block lock is dropped as well before the clean codewords return.
    lead = LEAD_CODEWORDS[mode]
    hunt = HUNT_CODEWORDS[mode]
    bad = 4 + 2 * hunt + hunt // 2 + 12
    errors = {lead + offset: "three_bytes" for offset in range(bad)}
    lane_stream = stream.LaneStream()
    lane_stream.add_segment(stream.Segment(mode, seed, 640, lead + bad + lead + 10, errors=errors))
    return [lane_stream], 0


def lane_mode_change(seed):
    lane_stream = stream.LaneStream()
    for position, (mode, first_start) in enumerate(((TBT3, 555), (USB4, 1234), (TBT3, 89))):
        lane_stream.add_segment(stream.Segment(mode, seed + position, first_start,
                                               LEAD_CODEWORDS[mode] + 14, cut_bits=300 + 200 * position))
    return [lane_stream], 0


def lane_sustained(mode, seed, codewords):
    lead = LEAD_CODEWORDS[mode]
    errors = sparse_errors(lead, codewords, 8, seed)
    lane_stream = stream.LaneStream()
    lane_stream.add_segment(stream.Segment(mode, seed, 1111, codewords, valid=stream.NominalValid(),
                                           errors=errors))
    return [lane_stream], 0


# ==============================================================================
# Top cases
# ==============================================================================

def top_case(settings, codewords, valid, bonding, seed, gaps=None, error_step=None):
    errors = None
    if error_step:
        lead = max(LEAD_CODEWORDS.values())
        errors = [sparse_errors(lead, codewords, error_step, seed + number) for number in range(4)]
    lanes = top.build_lanes(settings, codewords, valid=valid, errors=errors, gaps=gaps,
                            bonding=bonding, seed=seed)
    top.check_bonded_pairs(lanes, bonding, settings)
    return lanes, bonding


def top_latency(seed):
    gaps, codewords = latency_gaps(LEAD_CODEWORDS[TBT3])
    settings = [top.LaneSetting(TBT3, 7 * 32), top.LaneSetting(USB4, 7 * 32),
                top.LaneSetting(TBT3, 20 * 32 + 5), top.LaneSetting(USB4, 33 * 32 + 13)]
    return top_case(settings, codewords, "full", 0, seed, gaps=gaps)


def top_bonded(modes, skews, valid, codewords, seed, first_starts=(900, 900, 413, 413)):
    settings = [top.LaneSetting(modes[number], first_starts[number], skews[number]) for number in range(4)]
    return top_case(settings, codewords, valid, 3, seed, error_step=16)


def top_sustained(seed, codewords):
    settings = [top.LaneSetting(TBT3, 250, 4), top.LaneSetting(TBT3, 250, 0),
                top.LaneSetting(USB4, 700, 0), top.LaneSetting(USB4, 1300, 9)]
    return top_case(settings, codewords, "nominal", 1, seed, error_step=8)


def top_byte_sweep(modes, seed):
    # One bad byte in each codeword after the lead, at every byte position of
    # the codeword in turn, on every lane: each position decoder of each lane
    # corrects its own position, in the mode of its lane.
    lead = max(LEAD_CODEWORDS.values())
    codewords = lead + rs.CODE_BYTES + 4
    settings = [top.LaneSetting(modes[number], 300 + 211 * number, 0) for number in range(4)]
    errors = [{lead + position: "byte_at:%d" % ((position + 50 * number) % rs.CODE_BYTES)
               for position in range(rs.CODE_BYTES)} for number in range(4)]
    lanes = top.build_lanes(settings, codewords, valid="full", errors=errors, bonding=0, seed=seed)
    return lanes, 0


def top_lock_sweep(modes, first_starts, seed, codewords):
    # Each lane at its own bit phase, so that word skips move every lane
    # through the offsets of its phase
    settings = [top.LaneSetting(modes[number], first_starts[number]) for number in range(4)]
    return top_case(settings, codewords, "full", 0, seed, error_step=8)


def top_lock_offsets(seed, codewords):
    # Every lane valid in every cycle, so that the lock phase test's restarts,
    # which move by one word of lane 1, move every lane by one word too. The
    # TBT3 lanes sit at both bit parities and the USB4 lanes at bit phases 2
    # and 3 of 4, so the 33 restarts start the hunt from every TBT3 offset
    # and from half of the USB4 offsets, the last two of each mode among them.
    settings = [top.LaneSetting(TBT3, 800), top.LaneSetting(TBT3, 131),
                top.LaneSetting(USB4, 1302), top.LaneSetting(USB4, 503)]
    return top_case(settings, codewords, "full", 0, seed)


def top_relock(seed, codewords):
    # Port 0 TBT3 without skew, its two lanes with corrected codewords at the
    # same indices so that they slip together in a hunt. Port 1 USB4 with
    # lane 3 20 cycles late and no errors, so that each of its lanes locks on
    # the first candidate after a relock.
    settings = [top.LaneSetting(TBT3, 900), top.LaneSetting(TBT3, 900),
                top.LaneSetting(USB4, 413), top.LaneSetting(USB4, 413, 20)]
    lead = max(LEAD_CODEWORDS.values())
    port_errors = sparse_errors(lead, codewords, 16, seed)
    errors = [port_errors, dict(port_errors), {}, {}]
    lanes = top.build_lanes(settings, codewords, valid="full", errors=errors, bonding=2, seed=seed)
    top.check_bonded_pairs(lanes, 3, settings)
    return lanes, 2


def top_resets(seed, codewords):
    # Port 0 as in top_sustained, and port 1 in TBT3 as well, so that a
    # block hunt on any lane runs through the TBT3 candidates. Port 1 is
    # unbonded but able to pair, lane 3 20 cycles late, with its errors at
    # the same indices on both lanes so that they slip together in a hunt.
    settings = [top.LaneSetting(TBT3, 250, 4), top.LaneSetting(TBT3, 250, 0),
                top.LaneSetting(TBT3, 700), top.LaneSetting(TBT3, 700, 20)]
    lead = max(LEAD_CODEWORDS.values())
    port_errors = sparse_errors(lead, codewords, 8, seed + 2)
    errors = [sparse_errors(lead, codewords, 8, seed), sparse_errors(lead, codewords, 8, seed + 1),
              port_errors, dict(port_errors)]
    lanes = top.build_lanes(settings, codewords, valid="nominal", errors=errors, bonding=1, seed=seed)
    top.check_bonded_pairs(lanes, 3, settings)
    return lanes, 1


LOCK_LOST_SKEW = 12
LOCK_LOST_SPACING = 26
LOCK_LOST_SWEEPS = 2 * LOCK_LOST_SKEW


def lock_lost_bursts():
    """First codewords of the runs of four uncorrectable codewords, per lane."""
    lead = max(LEAD_CODEWORDS.values())
    alone = [lead + 30 + 40 * number for number in range(4)]
    first_shared = alone[-1] + 8 * LOCK_LOST_SPACING
    shared = [first_shared + LOCK_LOST_SPACING * step for step in range(LOCK_LOST_SWEEPS)]
    return [[alone[number]] + shared for number in range(4)], shared[-1] + 80


def top_lock_lost(seed):
    # Four unbonded USB4 lanes carrying one stream, each later than the one
    # before by LOCK_LOST_SKEW cycles, so that a codeword lock loss of the
    # shared runs reaches the lanes in a fixed stagger. Each lane also has a
    # run of its own.
    bursts, codewords = lock_lost_bursts()
    settings = [top.LaneSetting(USB4, 413, LOCK_LOST_SKEW * number, seed=seed) for number in range(4)]
    errors = [{first + offset: "three_bytes" for first in bursts[number] for offset in range(4)}
              for number in range(4)]
    lanes = top.build_lanes(settings, codewords, valid="full", errors=errors, bonding=0, seed=seed)
    return lanes, 0


# ==============================================================================
# Bonded top cases at a random valid pattern
# ==============================================================================

RANDOM_VALID = 0.64
RANDOM_FIRST_STARTS = (900, 900, 413, 413)


def random_bonded_lanes(modes, skews, codewords, seed, errors):
    # Both lanes of a port draw the same pattern, the later lane shifted by
    # its skew, so their codeword ends stay exactly the skew apart.
    settings = [top.LaneSetting(modes[number], RANDOM_FIRST_STARTS[number], skews[number]) for number in range(4)]
    lanes = []
    for number, setting in enumerate(settings):
        pattern = stream.RandomValid(RANDOM_VALID, seed * 100 + number // 2)
        lane_stream = stream.LaneStream()
        lane_stream.add_segment(stream.Segment(setting.mode, seed * 100 + number, setting.first_start, codewords,
                                               valid=pattern, errors=errors[number], lead_idle=setting.skew))
        lane_stream.skew = setting.skew
        lanes.append(lane_stream)
    top.check_bonded_pairs(lanes, 3, settings)
    return lanes, 3


def top_bond_random(modes, skews, seed, codewords):
    lead = max(LEAD_CODEWORDS.values())
    errors = [sparse_errors(lead, codewords, 16, seed + number) for number in range(4)]
    return random_bonded_lanes(modes, skews, codewords, seed, errors)


def top_relock_random(modes, skews, seed, codewords):
    # No errors, so that every lane locks on the first candidate after a relock
    return random_bonded_lanes(modes, skews, codewords, seed, [{}, {}, {}, {}])


def top_relock_nominal(modes, skews, seed, codewords):
    # The relock sweep at 165 valid cycles in 256, without errors
    settings = [top.LaneSetting(modes[number], RANDOM_FIRST_STARTS[number], skews[number]) for number in range(4)]
    return top_case(settings, codewords, "nominal", 3, seed)


# ==============================================================================
# Case list
# ==============================================================================

CASES = [
    ("lane_lock_tbt3_a", "TBT3 lock from codeword start blocks 0..7, reset between starts",
     lambda: lane_lock(TBT3, range(0, 8), 46, 100)),
    ("lane_lock_tbt3_b", "TBT3 lock from codeword start blocks 8..15, reset between starts",
     lambda: lane_lock(TBT3, range(8, 16), 46, 200)),
    ("lane_lock_tbt3_c", "TBT3 lock from codeword start blocks 16..23, reset between starts",
     lambda: lane_lock(TBT3, range(16, 24), 46, 250)),
    ("lane_lock_usb4", "USB4 lock from codeword start blocks 0..11, reset between starts",
     lambda: lane_lock(USB4, range(0, 12), 32, 300)),
    ("lane_latency_tbt3", "TBT3 gaps of 0 to 20 cycles and idle link at four codeword phases",
     lambda: lane_latency(TBT3, 400)),
    ("lane_latency_usb4", "USB4 gaps of 0 to 20 cycles and idle link at four codeword phases",
     lambda: lane_latency(USB4, 500)),
    ("lane_errors_tbt3", "TBT3 correctable and uncorrectable codewords, random valid",
     lambda: lane_errors(TBT3, 600, stream.RandomValid(0.9, 601))),
    ("lane_errors_usb4", "USB4 correctable and uncorrectable codewords, random valid",
     lambda: lane_errors(USB4, 700, stream.RandomValid(0.8, 701))),
    ("lane_relock_tbt3", "TBT3 codeword lock loss and two link restarts",
     lambda: lane_relock(TBT3, 800)),
    ("lane_relock_usb4", "USB4 codeword lock loss and two link restarts",
     lambda: lane_relock(USB4, 900)),
    ("lane_hunt_failure_tbt3", "TBT3 uncorrectable codewords through two hunt rounds, then clean",
     lambda: lane_hunt_failure(TBT3, 950)),
    ("lane_hunt_failure_usb4", "USB4 uncorrectable codewords through two hunt rounds, then clean",
     lambda: lane_hunt_failure(USB4, 960)),
    ("lane_mode_change", "Link restarts from TBT3 to USB4 and back",
     lambda: lane_mode_change(1000)),
    ("lane_sustained_tbt3", "TBT3 at 165 valid cycles in 256",
     lambda: lane_sustained(TBT3, 1100, 250)),
    ("lane_sustained_usb4", "USB4 at 165 valid cycles in 256",
     lambda: lane_sustained(USB4, 1200, 250)),
    ("top_latency", "Four unbonded lanes, gaps and idle link, both modes",
     lambda: top_latency(1300)),
    ("top_bond_skew0", "Both ports bonded, no skew, every cycle valid",
     lambda: top_bonded((TBT3, TBT3, USB4, USB4), (0, 0, 0, 0), "full", 280, 1400)),
    ("top_bond_skew20_21_full", "Port 0 TBT3 skew 20, port 1 USB4 skew 21, every cycle valid",
     lambda: top_bonded((TBT3, TBT3, USB4, USB4), (0, 20, 21, 0), "full", 280, 1500)),
    ("top_bond_skew21_20_nominal", "Port 0 TBT3 skew 21, port 1 USB4 skew 20, 165 in 256",
     lambda: top_bonded((TBT3, TBT3, USB4, USB4), (21, 0, 0, 20), "nominal", 180, 1600)),
    ("top_sustained", "Four lanes at 165 valid cycles in 256, both modes, port 0 bonded",
     lambda: top_sustained(1700, 185)),
    ("top_lock_sweep_a", "USB4 on lanes 0 and 1, TBT3 on lanes 2 and 3, unbonded, every cycle valid",
     lambda: top_lock_sweep((USB4, USB4, TBT3, TBT3), (1001, 350, 1203, 62), 1800, 1400)),
    ("top_lock_sweep_b", "TBT3 on lanes 0 and 1, USB4 on lanes 2 and 3, unbonded, every cycle valid",
     lambda: top_lock_sweep((TBT3, TBT3, USB4, USB4), (777, 130, 1299, 500), 1900, 1400)),
    ("top_lock_offsets", "TBT3 on lanes 0 and 1, USB4 on lanes 2 and 3, every cycle valid, no errors",
     lambda: top_lock_offsets(3000, 700)),
    ("top_relock", "Port 0 TBT3 skew 0, port 1 USB4 skew 20, port 1 bonded, every cycle valid",
     lambda: top_relock(2000, 3100)),
    ("top_resets", "TBT3, port 0 skew 4 bonded, port 1 skew 20 unbonded, 165 in 256",
     lambda: top_resets(2700, 1560)),
    ("top_bond_skew1_19_random", "Port 0 TBT3 skew 1, port 1 USB4 skew 19, random valid near 64%",
     lambda: top_bond_random((TBT3, TBT3, USB4, USB4), (0, 1, 19, 0), 2100, 180)),
    ("top_bond_skew10_21_random", "Port 0 USB4 skew 10, port 1 TBT3 skew 21, random valid near 64%",
     lambda: top_bond_random((USB4, USB4, TBT3, TBT3), (10, 0, 0, 21), 2200, 180)),
    ("top_bond_skew24_0_random", "Port 0 TBT3 skew 24, port 1 USB4 skew 0, random valid near 64%",
     lambda: top_bond_random((TBT3, TBT3, USB4, USB4), (24, 0, 0, 0), 2300, 180)),
    ("top_bond_skew24_10_full", "Port 0 USB4 skew 24, port 1 TBT3 skew 10, every cycle valid",
     lambda: top_bonded((USB4, USB4, TBT3, TBT3), (0, 24, 10, 0), "full", 280, 3300)),
    ("top_byte_sweep_a", "TBT3 on lanes 0 and 1, USB4 on lanes 2 and 3, one bad byte at every position",
     lambda: top_byte_sweep((TBT3, TBT3, USB4, USB4), 2800)),
    ("top_byte_sweep_b", "USB4 on lanes 0 and 1, TBT3 on lanes 2 and 3, one bad byte at every position",
     lambda: top_byte_sweep((USB4, USB4, TBT3, TBT3), 2900)),
    ("top_relock_skew1_24_random", "Port 0 TBT3 skew 1, port 1 USB4 skew 24, random valid near 64%, no errors",
     lambda: top_relock_random((TBT3, TBT3, USB4, USB4), (0, 1, 0, 24), 2400, 1280)),
    ("top_relock_skew10_21_random", "Port 0 USB4 skew 10, port 1 TBT3 skew 21, random valid near 64%, no errors",
     lambda: top_relock_random((USB4, USB4, TBT3, TBT3), (0, 10, 21, 0), 2500, 1280)),
    ("top_relock_skew19_0_random", "Port 0 TBT3 skew 19, port 1 USB4 skew 0, random valid near 64%, no errors",
     lambda: top_relock_random((TBT3, TBT3, USB4, USB4), (19, 0, 0, 0), 2600, 1560)),
    ("top_relock_skew1_19_nominal", "Port 0 TBT3 skew 1, port 1 USB4 skew 19, 165 in 256, no errors",
     lambda: top_relock_nominal((TBT3, TBT3, USB4, USB4), (0, 1, 19, 0), 3100, 2000)),
    ("top_relock_skew10_24_nominal", "Port 0 USB4 skew 10, port 1 TBT3 skew 24, 165 in 256, no errors",
     lambda: top_relock_nominal((USB4, USB4, TBT3, TBT3), (10, 0, 0, 24), 3200, 2000)),
    ("top_lock_lost", "Four USB4 lanes 12 cycles apart, runs of four uncorrectable codewords",
     lambda: top_lock_lost(3400)),
]


# The hand-written bad inputs are listed after the generated cases and kept
# when the list is written again.
HAND_WRITTEN = "The cases below are written by hand, as bad inputs of the project's checks."


def generate(root, names):
    lines = ["The cases below are generated by model/generate_cases.py and are not edited by hand.", ""]
    for name, description, build in CASES:
        if names and name not in names:
            continue
        lanes, bonding = build()
        if not name.startswith("lane_hunt_failure"):
            wanted_runs = 1 if name.startswith("lane_relock") else 0
            if name == "top_lock_lost":
                wanted_runs = len(lock_lost_bursts()[0][0])
            for lane_stream in lanes:
                if len(stream.uncorrectable_run_positions(lane_stream.codewords)) != wanted_runs:
                    raise ValueError("%s: unexpected runs of four uncorrectable codewords" % name)
        skews = [lane_stream.skew for lane_stream in lanes] + [0] * (4 - len(lanes))
        directory = os.path.join(root, name)
        if os.path.isdir(directory):
            shutil.rmtree(directory)
        cycles = vectors.write_case(directory, lanes, bonding, skews)
        vectors.check_case(directory)
        counts = [len(lane_stream.codewords) for lane_stream in lanes]
        lines.append("%-28s %6d cycles  %s codewords  %s" % (name, cycles, "/".join(map(str, counts)), description))
        print(lines[-1])
    if not names:
        path = os.path.join(root, "MANIFEST")
        kept = []
        if os.path.exists(path):
            previous = open(path).read().splitlines()
            if HAND_WRITTEN in previous:
                kept = [""] + previous[previous.index(HAND_WRITTEN):]
        with open(path, "w") as handle:
            handle.write("\n".join(lines + kept) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate the lane and top test vectors.")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="check the existing cases only")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    root = os.path.normpath(arguments.output)

    if arguments.check:
        failed = 0
        for name, _, _ in CASES:
            if arguments.names and name not in arguments.names:
                continue
            try:
                vectors.check_case(os.path.join(root, name))
                print("%-28s ok" % name)
            except (vectors.CaseError, OSError) as error:
                print("%-28s FAILED %s" % (name, error))
                failed += 1
        return 1 if failed else 0

    os.makedirs(root, exist_ok=True)
    generate(root, arguments.names)
    return 0


if __name__ == "__main__":
    sys.exit(main())
