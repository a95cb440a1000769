import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import gen_extra_cases  # noqa: E402
import mrc_model as model  # noqa: E402


def test_alignment_off_case():
    # The align_off case holds the align_near records with PAIRS 0. Its beats
    # must differ from those at align_near's offsets from the first beat on,
    # so that offsets left over from that RUN show in the decisions.
    near = gen_cases.align_near(10)
    off = gen_extra_cases.align_off(10)
    assert off.name == "align_off"
    assert off.words == near.words
    assert off.config.align_pairs == 0
    records = [model.capture(words) for words in off.words]
    result = model.run(records, off.config)
    assert result.offsets == (0, 0, 0)
    found = model.run(records, near.config)
    assert found.offsets == (-1, 0, 1)
    assert len(result.beats) == len(found.beats)
    assert result.beats[0] != found.beats[0]


def test_committed_cases_are_the_generator_s(tmp_path, monkeypatch):
    # The committed files equal those that the generator writes now.
    committed = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    monkeypatch.setattr(gen_cases, "HEADER", gen_extra_cases.HEADER)
    taps = gen_cases.package_taps()
    for build in gen_extra_cases.CASES:
        case = build(taps)
        gen_cases.write_case(case, tmp_path / case.name)
        names = sorted(path.name for path in (tmp_path / case.name).iterdir())
        assert names == sorted(path.name for path in (committed / case.name).iterdir())
        for name in names:
            assert (tmp_path / case.name / name).read_text() == (committed / case.name / name).read_text(), name
