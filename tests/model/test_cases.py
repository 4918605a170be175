"""The top-level scenario files stay within what the model predicts exactly."""
import pathlib

import pytest

from xcorr_model import model, scenario

# Scenarios the model refuses by design, which the testbench judges alone, and
# the refusal each must give
REFUSED = {"top_repair_sram_pins": "while short integrations drain, not modelled",
           "top_repair_timebase_core": "ends before it sends a dump"}
ALL_CASES = sorted((pathlib.Path(__file__).resolve().parents[1] / "cases").glob("top_*.txt"))
CASES = [path for path in ALL_CASES if path.stem not in REFUSED]
# blocks from the first frame, or from a reset or reload, to the first block read
ACQUISITION = 18


def nominal_starts(name, parsed):
    if any(write.address == 4 and write.value == 0 for write in parsed.registers):
        return [0]
    starts = [-(-parsed.start // 16) + ACQUISITION]
    ends = [w.spectrum // 16 for w in parsed.writes if w.address == 5 and w.value & 1]
    ends += [reload.spectrum // 16 for reload in parsed.reloads]
    for end in sorted(ends):
        block = end + ACQUISITION
        renumbered = [e for e in parsed.events if e.kind == "renumber" and e.spectrum <= 16 * block]
        if len(renumbered) * 2 >= 16 and renumbered[0].lane == 0:
            block = (16 * block + renumbered[0].args[0] - renumbered[0].spectrum) // 16
        starts.append(block)
    return starts


def test_cases_exist():
    assert len(CASES) >= 20


@pytest.mark.parametrize("path", CASES, ids=lambda path: path.stem)
@pytest.mark.parametrize("shift", [-8, 0, 8])
def test_case_is_exact_for_nearby_start_blocks(path, shift):
    parsed = scenario.load(path)
    starts = [block + shift for block in nominal_starts(path.name, parsed)]
    result = model.Model(parsed).run(starts, plan_only=True)
    assert len(result.dumps) == parsed.dumps


@pytest.mark.parametrize("name", sorted(REFUSED))
def test_case_refused_by_the_model(name):
    path = ALL_CASES[[case.stem for case in ALL_CASES].index(name)]
    parsed = scenario.load(path)
    with pytest.raises(scenario.ScenarioError, match=REFUSED[name]):
        model.Model(parsed).run(nominal_starts(path.name, parsed), plan_only=True)
