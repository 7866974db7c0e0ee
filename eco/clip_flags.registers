# registers of the release whose next state the patch changes: result FIFO word bits 29 and 28
u_result_fifo.memory_q[*][28]$_DFFE_PP_
u_result_fifo.memory_q[*][29]$_DFFE_PP_
