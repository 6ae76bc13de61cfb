import json
import sys

MINISLOTS = 128
FRAMES = 3


# Every modem drifts, by 50 ppm either way in turn, so that each commit after the
# first also updates the drift. The timing offsets stay 24 samples inside the
# shortest prefix, because a drawn one could walk out of it.
def drifting(number):
    return {"tau": float((number * 37) % 81 - 40), "drift_ppm": 50.0 if number % 2 == 0 else -50.0,
            "preset": {}}


def one_minislot_port(prefix, start_offset, first_modem):
    modems = {str(first_modem + j): drifting(j) for j in range(MINISLOTS)}
    grants = {str(first_modem + j): [j] for j in range(MINISLOTS)}
    frames = [{"prefix": prefix, "grants": grants} for _ in range(FRAMES)]
    return {"start_offset": start_offset, "modems": modems, "frames": frames}


def mixed_port(prefix, start_offset):
    # full band and one-minislot frames in turn, so the engine sees both in one stream
    port = one_minislot_port(prefix, start_offset, 0)
    port["modems"]["200"] = drifting(0)
    wide = {"prefix": prefix, "grants": {"200": [[0, MINISLOTS - 1]]}}
    port["frames"] = [wide, port["frames"][0], wide, port["frames"][0]]
    return port


def main(path):
    case = {
        "note": "Written by tb/core/deadline_case.py.",
        "seed": 5,
        "ports": [
            one_minislot_port(128, 1040, 0),
            one_minislot_port(256, 1120, 0),
            one_minislot_port(512, 1210, 0),
            mixed_port(128, 1330),
        ],
    }
    lines = ['{"note": %s,' % json.dumps(case["note"]), ' "seed": %d,' % case["seed"], ' "ports": [']
    for number, port in enumerate(case["ports"]):
        lines.append('  {"start_offset": %d,' % port["start_offset"])
        lines.append('   "modems": %s,' % json.dumps(port["modems"]))
        lines.append('   "frames": [')
        frames = [json.dumps(frame) for frame in port["frames"]]
        lines.append(",\n".join("    " + text for text in frames))
        lines.append("   ]}" + ("," if number < len(case["ports"]) - 1 else ""))
    lines.append(" ]")
    lines.append("}")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/deadline_minislots.json")
