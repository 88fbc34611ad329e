from dataclasses import dataclass, field

from .joint import room_charge, room_refusal
from .ledger import Refusal, purpose_group

UNKNOWN_LEVEL = -1


@dataclass
class Batch:
    accepted: list = field(default_factory=list)
    refused: list = field(default_factory=list)

    @property
    def nets(self):
        return set().union(*(candidate.nets for candidate in self.accepted)) if self.accepted else set()

    def refusal_counts(self):
        counts = {}
        for _, refusal in self.refused:
            counts[refusal.reason] = counts.get(refusal.reason, 0) + 1
        return counts


def full_pins(candidate):
    """Pins of a candidate as instance/pin; a pin swap names bare pins of its instance."""
    if candidate.move == "pin_swap" and candidate.instance:
        return tuple(pin if "/" in pin else f"{candidate.instance}/{pin}" for pin in candidate.pins)
    return tuple(candidate.pins)


def candidate_level(candidate, levels=None, pin_index=None):
    """Topological level of a candidate's first pin, or UNKNOWN_LEVEL."""
    if levels is None or pin_index is None:
        return UNKNOWN_LEVEL
    for pin in full_pins(candidate):
        index = pin_index.get(pin)
        if index is not None:
            return int(levels[index])
    return UNKNOWN_LEVEL


def form_batch(candidates, room=None, area=None, size=300, levels=None, pin_index=None):
    """Accept ranked candidates in order into one batch.

    A candidate is refused when it shares a net with an accepted one, when the area ledger has no room for it, or when the room
    ledger (with its floors and estimate errors) refuses it. Each accepted
    candidate is charged to both ledgers at once, so later ones see what is
    left. Members of one split fix were planned against their own rooms and
    enter together or not at all.
    """
    batch = Batch()
    used = set()
    groups = {}
    for candidate in candidates:
        group = purpose_group(candidate)
        if group:
            groups.setdefault(group, []).append(candidate)
    handled = set()

    for candidate in candidates:
        if len(batch.accepted) >= size:
            break
        group = purpose_group(candidate)
        if group and group in handled:
            continue
        members = groups[group] if group else [candidate]
        if group:
            handled.add(group)
        if len(batch.accepted) + len(members) > size:
            for member in members:
                batch.refused.append((member, Refusal("batch_size")))
            continue

        # a net touched by one accepted candidate is closed to the rest of the batch at every level,
        # because a later edit on it would be planned against a netlist that the earlier one changed
        keys = set()
        conflict = None
        for member in members:
            for net in member.nets:
                if net in used:
                    conflict = Refusal("shared_net", pin=net)
                keys.add(net)
        if conflict is not None:
            for member in members:
                batch.refused.append((member, conflict))
            continue

        if area is not None:
            total = sum(member.area_delta for member in members)
            probe = members[0] if len(members) == 1 else _Probe(members[0], total)
            if not area.allows(probe):
                for member in members:
                    batch.refused.append((member, Refusal("area_budget", value=total)))
                continue

        refusal = None
        if room is not None:
            for member in members:
                refusal = room_refusal(room, member)
                if refusal is not None:
                    break
        if refusal is not None:
            for member in members:
                batch.refused.append((member, refusal))
            continue

        for member in members:
            if room is not None:
                room_charge(room, member)
            if area is not None:
                area.charge(member)
            batch.accepted.append(member)
        used |= keys
    return batch


class _Probe:
    """Stand-in with a group's total area, for the area check."""

    def __init__(self, candidate, area_delta):
        self.move = candidate.move
        self.purpose = candidate.purpose
        self.area_delta = area_delta
