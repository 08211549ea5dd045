# Chance in the link's eye scan

UI_PS = 1e6 / 600.0
TAP_PS = 25
SETUP_PS = 365
HOLD_PS = 55
HEADERS = 4

# Lane checks of a full top-level run (185 links of 18 lanes), and the share of
# full runs that may fail one by chance
FULL_RUN_LANES = 3330
FALSE_MISS = 0.01

# Header bit misread chances at the right alignment, bit 0 after a random
# payload bit and bit 1 after the header's own transition. In the outer 200 ps
# next to the clean eye only the level change at the random level's far end
# falls in setup or hold; in the next 200 ps the edge itself does too.
ZONE_MISREAD = ((1 / 8, 1 / 4), (3 / 16, 3 / 8))


def headers_pass(bit0, bit1, headers=HEADERS):
    """Chance that a tap passes SCAN's headers, each judged with the one before."""
    right = (1 - bit0) * (1 - bit1)
    flipped = bit0 * bit1
    invalid = 1 - right - flipped

    # A valid header is good when its bit 0 differs from the last valid one's
    first_right = (right + invalid) * right
    first_flipped = (flipped + invalid) * flipped
    return first_right * right ** (headers - 1) + first_flipped * flipped ** (headers - 1)


def growth(random_ps, longest=40):
    """Chance that the widest run grows by exactly k taps at one edge of the eye."""
    zone_taps = int(random_ps // TAP_PS)
    chances = [headers_pass(*ZONE_MISREAD[0])] * zone_taps + [headers_pass(*ZONE_MISREAD[1])] * zone_taps
    chances += [0.0] * (longest - len(chances))
    weights = []
    reach = 1.0
    for chance in chances[:longest]:
        weights.append(reach * (1 - chance))
        reach *= chance
    return weights


def trained_offsets(random_ps, phases=400):
    """Trained tap less the clean eye's centre, in ps, with its chance, over every tap phase."""
    clean = UI_PS - SETUP_PS - HOLD_PS - 2 * random_ps
    weights = [w for w in growth(random_ps) if w > 1e-15]
    offsets = {}
    for step in range(phases):
        first = (step + 0.5) / phases * TAP_PS
        taps = int((clean - first) // TAP_PS) + 1
        for low, low_weight in enumerate(weights):
            for high, high_weight in enumerate(weights):
                width = taps + low + high
                offset = round(first + TAP_PS * (width // 2 - low) - clean / 2, 1)
                offsets[offset] = offsets.get(offset, 0.0) + low_weight * high_weight / phases
    return offsets


def lane_miss_chance(tolerance_taps, random_ps):
    """Chance that a lane lies beyond the tolerance from the mean of its link."""
    offsets = trained_offsets(random_ps)
    mean = sum(offset * weight for offset, weight in offsets.items())
    return sum(weight for offset, weight in offsets.items() if abs(offset - mean) > tolerance_taps * TAP_PS)


def run_growth_chance(extra_taps, random_ps):
    """Chance that both edges together add more than extra_taps to a whole eye."""
    weights = growth(random_ps)
    return sum(a * b for i, a in enumerate(weights) for j, b in enumerate(weights) if i + j > extra_taps)


if __name__ == "__main__":
    for name, (bit0, bit1) in zip(("outer", "inner"), ZONE_MISREAD):
        print("scan: %s 200 ps, a tap passes %d headers with chance %.4f" % (name, HEADERS, headers_pass(bit0, bit1)))
    for tolerance in (2, 3, 3.5, 4, 4.5):
        print("scan: a lane beyond %.1f taps of its link's mean with chance %.2e" % (
            tolerance, lane_miss_chance(tolerance, 200)))
    for extra in (6, 7, 8, 9):
        print("scan: a whole eye more than %d taps above its clean taps with chance %.2e" % (
            extra, run_growth_chance(extra, 200)))
    print("scan: trained tap less eye centre %.1f ps on average" % sum(
        offset * weight for offset, weight in trained_offsets(200).items()))
    print("scan: edges of a clean %.1f ps eye move %s" % (
        UI_PS - SETUP_PS - HOLD_PS - 400, ", ".join("%d taps %.1e" % (k, sum(growth(200)[k:])) for k in range(1, 9))))
