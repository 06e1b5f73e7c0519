Release 1.3 hand-off views
==========================

These files are generated. ``make traffic-keep-views`` copies them here from the ECO's layout, and sign-off
of ``signoff/chiffchaff_traffic.toml`` rebuilds and compares them. The abstract equals release 1.2's in
``views/``, since the ECO keeps the pins and the outline. The timing models differ from release 1.2's by the
ECO's new logic.
