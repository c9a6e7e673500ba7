# ------------------------------------------------------------------------------
# top.py  Four-lane streams with skew and bonding
# ------------------------------------------------------------------------------

import stream

LANES = 4


class LaneSetting:
    def __init__(self, mode, first_start, skew=0, seed=None):
        self.mode = mode
        self.first_start = first_start
        self.skew = skew
        self.seed = seed


def valid_pattern(kind, skew, seed):
    # A skewed lane sees the same pattern, later by its skew.
    if kind == "full":
        return stream.FullValid()
    if kind == "nominal":
        return stream.NominalValid(phase=-skew)
    if kind == "random":
        return stream.RandomValid(0.85, seed)
    raise ValueError(kind)


def build_lanes(settings, codewords, valid="full", errors=None, gaps=None, bonding=0, seed=1):
    """One stream per lane; the two lanes of a bonded port share position and pattern."""
    lanes = []
    for number, setting in enumerate(settings):
        port_seed = seed * 100 + (number // 2 if (bonding >> (number // 2)) & 1 else number + 10)
        lane_seed = setting.seed if setting.seed is not None else seed * 100 + number
        pattern = valid_pattern(valid, setting.skew, port_seed)
        lane_errors = errors[number] if errors is not None else {}
        lane_stream = stream.LaneStream()
        lane_stream.add_segment(stream.Segment(setting.mode, lane_seed, setting.first_start, codewords,
                                               valid=pattern, errors=lane_errors, gaps=gaps,
                                               lead_idle=setting.skew))
        lane_stream.skew = setting.skew
        lanes.append(lane_stream)
    return lanes


def check_bonded_pairs(lanes, bonding, settings):
    for port in range(LANES // 2):
        if not (bonding >> port) & 1:
            continue
        low = lanes[2 * port].codewords
        high = lanes[2 * port + 1].codewords
        if settings[2 * port].mode != settings[2 * port + 1].mode:
            raise ValueError("bonded lanes of port %d differ in mode" % port)
        if len(low) != len(high):
            raise ValueError("bonded lanes of port %d differ in codeword count" % port)
        skew = settings[2 * port + 1].skew - settings[2 * port].skew
        for first, second in zip(low, high):
            if second.last_cycle - first.last_cycle != skew:
                raise ValueError("port %d codeword ends do not follow the skew" % port)
