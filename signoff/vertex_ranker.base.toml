# Base revision of the vertex ranker

[[allow]]
what = "unread_input"
names = ["amb*_data[0]", "sum*_data[0]", "sum*_data[1]", "sum*_data[2]", "sum*_data[3]", "sum*_data[4]", "sum*_data[5]", "sum*_data[6]", "sum*_data[7]", "sum*_data[8]", "sum*_data[9]", "sum*_data[10]", "sum*_data[11]", "sum*_data[12]", "sum*_data[13]", "sum*_data[14]", "sum*_data[15]", "sum*_data[16]", "sum*_data[17]", "sum*_data[18]", "sum*_data[19]", "sum*_data[20]", "sum*_data[21]", "sum*_data[22]", "sum*_data[23]"]
reason = "the prompt bit of each ambiguous entry and the prompt sum of sum_ keep their final-revision pins in the base revision, where the ranker has no prompt sum"
