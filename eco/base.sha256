df4b6a85510dee3527b032f39663175b526fc4e90ce3efba373db815669706da  tucana_desp.def
