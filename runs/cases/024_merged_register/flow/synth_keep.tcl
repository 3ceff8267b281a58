# as the block's hook: no FSM recoding
setattr -set fsm_encoding {"none"} w:*
