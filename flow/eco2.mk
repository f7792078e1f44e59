# eco 2 settings

# registers whose next state the patch changes: the dictionary store's rebase and value row count, and the
# sequencer's count of released batches that are unfinished
ECO2_REGISTERS = u_dictionary.rebase[[]* u_dictionary.batch_value_rows* u_sequencer.released_unfinished*

# the register that the patch adds, which the release cannot hold by structure, and the register beside it whose
# leaf of the clock tree it joins
ECO2_NAMED_CELLS = u_sequencer.transfer_registered*
ECO2_CLOCK_LIKE = u_sequencer.done_registered$$_DFF_P_
