s/(!rst \&\& rob_stage\[0\]) ? rob_stage_queue\[0\]/(!rst \&\& rob_stage[1]) ? rob_stage_queue[0]/
