import numpy as np

from delphinium_eco.batch import form_batch
from delphinium_eco.model import Candidate


def sized(instance, nets):
    return Candidate(move="resize", instance=instance, pins=(f"{instance}/Y",), nets=frozenset(nets),
                     purpose="setup")


def levels_of(levels):
    pins = list(levels)
    return np.array([levels[pin] for pin in pins]), {pin: number for number, pin in enumerate(pins)}


def test_no_two_candidates_of_one_level_share_a_net():
    levels, pin_index = levels_of({"u1/Y": 3, "u2/Y": 3, "u3/Y": 3})
    batch = form_batch([sized("u1", {"n1", "n2"}), sized("u2", {"n2", "n3"}), sized("u3", {"n4"})],
                       levels=levels, pin_index=pin_index)
    accepted = [item.instance for item in batch.accepted]
    assert accepted == ["u1", "u3"]
    assert [item.instance for item, _ in batch.refused] == ["u2"]


def test_batch_never_holds_a_shared_net_within_a_level():
    levels, pin_index = levels_of({f"u{number}/Y": number % 3 for number in range(30)})
    offered = [sized(f"u{number}", {f"n{number % 7}", f"n{(number * 5) % 11 + 7}"}) for number in range(30)]
    batch = form_batch(offered, levels=levels, pin_index=pin_index)
    seen = set()
    for item in batch.accepted:
        level = levels[pin_index[item.pins[0]]]
        for net in item.nets:
            assert (level, net) not in seen
            seen.add((level, net))
    assert len(batch.accepted) + len(batch.refused) == 30
