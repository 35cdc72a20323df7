import re

# names that the spare stage gives its cells, spare_gNN_ROLE
NAME = re.compile(r"spare_g\d\d_\w+$")
REASON = "spare, no clock, in no chain"


def idle_spare(name, clock_pins, masters):
    """A spare flop whose clock pin is open or on its group's tie net; one that an ECO has clocked counts as logic."""
    if not NAME.match(name.replace("\\", "")):
        return False
    return not clock_pins or any(pin in ("L", "H") and masters.get(inst, "").startswith("TIE") for inst, pin in clock_pins)
