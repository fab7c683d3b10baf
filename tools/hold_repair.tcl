# Hold repair options for laypnr on the routed layout
# Without -hold_missed_only, laypnr pads the ends that meet the hold margin narrowly against
# coupling and variation, which no limit asks for.
set eco_hold_options {-hold_missed_only}
