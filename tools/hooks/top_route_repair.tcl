# laypnr: the routed trees evened out, then timing repaired on extracted parasitics, each round with the
# changed nets routed again; the trees go first, since their rounds are judged by setup alone
repair_clock_tree -max_skew $clock_skew_limit -extract_args $extraction
repair_routed_timing -extract_args $extraction -hold_margin $hold_margin \
    -hold_args [list -max_buffer_percent $hold_buffer_percent]
