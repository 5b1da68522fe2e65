# Repair on the extracted wires with the place-and-route tool's own routed repair, which
# routes and extracts again after each round and takes back a round that loses. The caller
# holds the frozen cells and nets with dont_touch, so only the ECO's cells and nets change.
repair_routed_timing -extract_args "-ext_model_file $rcx_rules" -hold_margin 2 -skip_layers
