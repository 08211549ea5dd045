#!/usr/bin/env python3
"""Checks a link testbench run against the block generator's frames."""
import json
import sys

PAYLOAD_BYTES = 240


def main(directory):
    expected = json.load(open(f"{directory}/expected.json"))
    events = expected["events"]
    frames = {f["seq"]: f for f in expected["frames"]}
    received = []
    for line in open(f"{directory}/received.txt"):
        fields = line.split()
        if len(fields) not in (8, 9):
            raise SystemExit(f"check: unparsed line in received.txt: {line[:80]}")
        seq, length, flags, time, epoch, error, lane, at = (int(x) for x in fields[:8])
        data = fields[8] if len(fields) == 9 else ""
        received.append(dict(seq=seq, length=length, flags=flags, time=time, epoch=epoch,
                             error=error, lane=lane, at=at / 1e6, data=data))

    log = [line.split() for line in open(f"{directory}/events.txt")]
    registers = {}
    for fields in log:
        if fields[0] == "register":
            registers[(fields[1], fields[2])] = (int(fields[3]), int(fields[4]))

    def event_time(name, after=0.0):
        for fields in log:
            if fields[0] == name and int(fields[1]) / 1e6 >= after:
                return int(fields[1]) / 1e6
        return None

    def link_change(value, after):
        for fields in log:
            if fields[0] == "link" and fields[1] == str(value) and int(fields[2]) / 1e6 > after:
                return int(fields[2]) / 1e6
        return None

    results = []

    def check(name, condition, detail=""):
        results.append(bool(condition))
        print(f"check: {'pass' if condition else 'FAIL'}, {name}{', ' + detail if detail else ''}")

    # structure
    errors = [" ".join(f) for f in log if f[0] == "error"]
    check("core words form whole frames and the run finished", not errors, "; ".join(errors[:3]))
    trained = [f for f in log if f[0] == "trained"]
    check("training from random lane delays ends inside the idle blocks",
          trained and int(trained[0][3]) < events["train_blocks"] * 16,
          f"up at word {trained[0][3]}" if trained else "never up")

    # content
    bad_content, seen = [], set()
    for r in received:
        f = frames.get(r["seq"])
        if f is None or r["seq"] in seen:
            bad_content.append(r["seq"])
            continue
        seen.add(r["seq"])
        meta_ok = r["length"] == f["length"] and r["flags"] == f["flags"] and r["time"] == f["time"]
        data_ok = (r["data"] == f["data"]) if not r["error"] else f["data"].startswith(r["data"])
        if not (meta_ok and data_ok):
            bad_content.append(r["seq"])
    check("every frame's header fields and bytes match, cut frames are prefixes",
          not bad_content and received, f"{len(received)} frames, {len(bad_content)} wrong")
    epochs = [r["epoch"] for r in received]
    check("the link epoch never decreases", all(a <= b for a, b in zip(epochs, epochs[1:])))
    lanes = {r["lane"] for r in received}
    check("frames start at every byte lane", lanes == set(range(16)), f"{len(lanes)} of 16 lanes")

    def whole(tag):
        wanted = [f["seq"] for f in expected["frames"] if f["tag"] == tag]
        good = {r["seq"] for r in received if not r["error"]}
        return sum(s in good for s in wanted), len(wanted)

    for tag, name in (("short", "frames of 1 to 65 bytes with idle gaps"),
                      ("min", "64-byte frames back to back at the full link rate"),
                      ("jumbo", "9,600-byte frames")):
        got, wanted = whole(tag)
        check(f"{name} arrive whole", got == wanted, f"{got} of {wanted}")

    # A dropped block advances the epoch for the frames after it only.
    edges = [i for i, r in enumerate(received) if frames.get(r["seq"], {}).get("tag") == "edge"]
    steady = [received[i]["epoch"] == received[i - 1]["epoch"] for i in edges if i > 0]
    check("a frame whose header ends in the last word before a dropped block keeps the epoch from before it",
          len(steady) == len(events["single_bad"]) and all(steady), f"{sum(steady)} of {len(steady)} frames")

    # retraining
    start = event_time("clock_start")
    up = link_change(1, start) if start else None
    check("retrain after a stopped clock ends within 1 ms of its return",
          up is not None and up - start < 1000.0, f"{up - start:.1f} us" if up else "never up")
    state, cycles = registers.get(("stopped", "LINK_STATE"), (None, 99))
    check("LINK_STATE answers while the link clock is stopped and reads down",
          state is not None and cycles <= 4 and state & 7 == 0, f"value {state}, {cycles} cycles")
    down = link_change(0, up or 0.0)
    again = link_change(1, down) if down else None
    check("a burst of CRC errors forces a retrain that ends within 1 ms",
          again is not None and again - down < 1000.0,
          f"{again - down:.1f} us" if again else "no retrain")

    lock = event_time("lock_loss")
    down = link_change(0, lock) if lock else None
    again = link_change(1, down) if down else None
    check("32 invalid sync headers on one lane force a retrain within 64 blocks that ends within 1 ms",
          down is not None and down - lock < 64 * 16 / 85.714 and again is not None and again - down < 1000.0,
          f"down after {down - lock:.1f} us, up after {again - down:.1f} us" if again else "no retrain")
    request = event_time("retrain_request")
    down = link_change(0, request) if request else None
    again = link_change(1, down) if down else None
    check("a retrain request from the register bus drops the link and retrains within 1 ms",
          down is not None and down - request < 5.0 and again is not None and again - down < 1000.0,
          f"down after {down - request:.2f} us, up after {again - down:.1f} us" if again else "no retrain")

    # After the requested retrain the link resumes at word 0 of the block after
    # the one that the receiver comes up in. The frame from that word must be
    # the first to arrive, whole, and the frames whose header lies in the partial
    # block from the receiver's first word on are counted in LOST_FRAMES.
    def word_of(pointer):
        bit = 28 + 8 * pointer
        return 0 if bit < 90 else 1 + (bit - 90) // 126

    def place(frame):
        start = frame["start"] - 16
        return (start // PAYLOAD_BYTES) & 0xFFFF, word_of(start % PAYLOAD_BYTES)

    ups = [(int(f[1]) / 1e6, int(f[2]), int(f[3])) for f in log if f[0] == "rx_up"]
    first = [u for u in ups if request is not None and u[0] > request][:1]
    region = [f for f in expected["frames"] if f["tag"] == "request"]
    offered = []
    resumed = []
    partial = []
    if first:
        up_time, block, word = first[0]
        offered = [f for f in region if place(f) == (block, word)]
        resumed = [f for f in region if place(f) == ((block + 1) & 0xFFFF, 0)]
        partial = [f for f in region if place(f)[0] == block and place(f)[1] >= word]
    check("a frame header begins in the first word that the receiver takes after the requested retrain",
          offered, f"block {first[0][1]}, word {first[0][2]}" if first else "no entry to the up state logged")
    after = [r for r in received if first and r["at"] > first[0][0]]
    check("the frame from word 0 of the next block is the first to arrive after the retrain, whole",
          resumed and after and after[0]["seq"] == resumed[0]["seq"] and not after[0]["error"],
          f"expected link sequence {resumed[0]['seq']}, first arrival {after[0]['seq'] if after else None}"
          + (" cut" if after and after[0]["error"] else "") if resumed else "no frame at word 0 of the next block")
    # Frames sent after the last one that passed before the link went down, and
    # before the receiver was up, are lost too. The partial block's share is
    # LOST_FRAMES's growth less them, and must equal the generator's count.
    expected_partial = sum(1 for pointer in events["request_pointers"]
                           if word_of(pointer) >= events["request_up_word"])
    lost_before = registers.get(("before_request", "LOST_FRAMES"), (None, 0))[0]
    lost_after = registers.get(("after_request", "LOST_FRAMES"), (None, 0))[0]
    last_before = max((r["seq"] for r in received if first and r["at"] < first[0][0]), default=None)
    seen_partial = None
    if resumed and last_before is not None and lost_before is not None and lost_after is not None:
        before_up = [f for f in region if last_before < f["seq"] < resumed[0]["seq"] and f not in partial]
        seen_partial = lost_after - lost_before - len(before_up)
    check("LOST_FRAMES counts the frames with a header in the partial block, as many as the generator gives",
          seen_partial == expected_partial == len(partial),
          f"{seen_partial} counted, {expected_partial} expected, LOST_FRAMES {lost_before} to {lost_after}")

    # counters
    final = {name: value for (label, name), (value, _) in registers.items() if label == "end"}
    check("RETRAINS counts the stopped clock, the CRC burst, the lane and the request",
          final.get("RETRAINS") == 4,
          f"{final.get('RETRAINS')}")
    check("CRC_ERRORS counts three single blocks and 32 of the burst",
          final.get("CRC_ERRORS") == 35, f"{final.get('CRC_ERRORS')}")
    check("no framing errors", final.get("FRAMING_ERRORS") == 0, f"{final.get('FRAMING_ERRORS')}")
    check("RETRAIN_TIME is below 1 ms of word clocks", 0 < final.get("RETRAIN_TIME", 0) < 85714,
          f"{final.get('RETRAIN_TIME')}")
    check("the core reset dropped whole frames and counted them", final.get("CORE_DROPS", 0) > 0,
          f"{final.get('CORE_DROPS')}")
    seqs = sorted(r["seq"] for r in received)
    missing = (seqs[-1] - seqs[0] + 1 - len(seqs)) if seqs else -1
    rest = missing - final.get("LOST_FRAMES", 0) - final.get("CORE_DROPS", 0)
    check("LOST_FRAMES and CORE_DROPS account for every missing frame, but those in the FIFO "
          "at the core reset", 0 <= rest <= 3,
          f"missing {missing}, lost {final.get('LOST_FRAMES')}, dropped {final.get('CORE_DROPS')}")
    # The stream has four retrain triggers after the first training, three
    # single bad blocks and a burst that is dropped for 32 blocks. The link_up
    # events cannot count resumes, because a core reset also toggles them.
    resumes = 1 + 4
    dropped = len(events["single_bad"]) + 32
    end_epoch = final.get("LINK_STATE", 0) >> 16
    check("the epoch advances exactly once at every resume and every dropped block",
          epochs and epochs[0] == 1 and epochs[-1] == resumes + dropped and end_epoch == resumes + dropped,
          f"frames {epochs[0] if epochs else None} to {epochs[-1] if epochs else None}, LINK_STATE {end_epoch}, "
          f"expected {resumes + dropped}")

    passed = sum(results)
    print(f"check: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
