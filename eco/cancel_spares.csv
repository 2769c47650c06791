function,master,pins
bit1_hold,BUFx2_ASAP7_75t_R,A=pwdata1 Y=pwdata1_held
bit1,SDFHx1_ASAP7_75t_R,D=pwdata1_held QN=bit1_n
cancel_select_n,OR2x2_ASAP7_75t_R,A=select_start_n B=bit1_n Y=cancel_select_n
cancel_ready,AND5x1_ASAP7_75t_R,A=bit0_n B=queued C=engine_busy Y=cancel_ready
cancel_ok,OR5x1_ASAP7_75t_R,A=write_n B=cancel_select_n C=cancel_ready Y=cancel_ok
access_ok,AND2x2_ASAP7_75t_R,A=access_ok_held B=cancel_ok Y=access_ok
queue_keep,OA21x2_ASAP7_75t_R,A1=write_done_n A2=cancel_select_n B=queued Y=queue_keep
