import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "cases"))

import generate as cases  # noqa: E402


# FIFO SCENARIO AGAIN
# The cases' fifo scenario is run with its writers silenced, so that only its
# tracks and their sample sources are kept and tests/cases stays as it is.
def fifo_tracks():
    tracks = []
    track_with_checks = cases.track_with_checks

    def keep(track, source, *args, **kwargs):
        tracks.append((track, source))
        return track_with_checks(track, source, *args, **kwargs)

    cases.track_with_checks = keep
    cases.write_searches = lambda *args, **kwargs: None
    cases.write_stream = lambda *args, **kwargs: None
    cases.Track.write = lambda self, name: None
    cases.scenario_fifo()
    return tracks


# DUMPS BEHIND AN ISSUE
# Each chain on from the end of its track: a period end whose program runs
# at once, the next period end, the period end after it with the rates held,
# since that dump's loop program waits behind an issue, and the outputs of
# that program.
def dump_waits_plan(tracks):
    words = []
    for track, source in tracks:
        chain = cases._clone_chain(track.model)
        j = track.end
        while not chain.sample(j, *source(j)):
            j += 1
        free = j
        j += 1
        rates = (chain.rho, chain.omega)
        records = len(chain.history)
        symbols = len(chain.symbols)
        while not chain.sample(j, *source(j)):
            j += 1
        first = j
        assert len(chain.history) == records + 1 and len(chain.symbols) == symbols + 1
        dk, dc, omega, delta = chain.history[-1]
        symbol = chain.symbols[-1]
        chain.rho, chain.omega = rates
        j += 1
        while not chain.sample(j, *source(j)):
            j += 1
        words += [free, first, j, dk, dc, omega, delta, symbol & 0xFF]
    return words


if __name__ == "__main__":
    words = dump_waits_plan(fifo_tracks())
    with open(HERE / "fifo_waits_plan.hex", "w") as f:
        f.write("// written by tests/plans/generate.py from model/tucana_model.py\n")
        for word in words:
            f.write(f"{word & 0xFFFFFFFF:08x}\n")
    print(f"fifo dump waits: period ends {words[0]}, {words[1]}, {words[2]} and {words[8]}, {words[9]}, {words[10]}")
